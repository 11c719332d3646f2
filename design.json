{
  "top": "fruitane_jdm",
  "files": [
    "rtl/fruitane_jdm.sv",
    "rtl/jdm_async_fifo.sv",
    "rtl/jdm_clock_gate.sv",
    "rtl/jdm_estimator.sv",
    "rtl/jdm_ingest.sv",
    "rtl/jdm_output_buffer.sv",
    "rtl/jdm_prewhitener.sv",
    "rtl/jdm_prewhitener_factor.sv",
    "rtl/jdm_prewhitener_root.sv",
    "rtl/jdm_reset_sync.sv",
    "rtl/jdm_sram_256x32.sv",
    "rtl/jdm_sram_256x48.sv",
    "rtl/jdm_sram_256x64.sv",
    "rtl/jdm_sync.sv",
    "rtl/jdm_traceback.sv",
    "rtl/jdm_trellis.sv",
    "rtl/jdm_trellis_adder.sv",
    "rtl/jdm_trellis_lane.sv",
    "rtl/jdm_trellis_metric.sv",
    "rtl/jdm_trellis_msb.sv",
    "rtl/jdm_trellis_residual.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_chan",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_chan_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fruitane_jdm_tb",
    "files": [
      "tb/fruitane_jdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=reset_core +seed=2 +verilator+quiet",
      "+test=reset_chan +seed=3 +verilator+quiet",
      "+test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +verilator+quiet",
      "+test=pivot +seed=5 +verilator+quiet",
      "+test=channels +seed=6 +verilator+quiet",
      "+test=stalls +seed=7 +verilator+quiet",
      "+test=config +seed=8 +verilator+quiet",
      "+test=latency +seed=9 +verilator+quiet",
      "+test=corners +seed=10 +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fruitane_jdm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}