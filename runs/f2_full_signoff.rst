F2: the full sign-off on R3b's routed design
============================================

F2 ran ``signoff run signoff/fruitane_jdm.toml --record -j 12`` on the final
database and GDS of run R3b (RTL of ``57be9b2``, flow of ``631435a``), with
the drop fed at the TopMetal2 crossings of the regenerated
``signoff/power_sources.toml`` (``60666d6``). R3b's GDS comes from the
detailed route without the repair after routing (see the R3 record). The
run took 21 minutes, DRC included, with the kit's extra rules left out.

Results
-------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 24 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  bench        14 of 14 items passed, 95 s
   OPEN  size         1 of 2 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  crossings    6 of 6 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 330 s
   OPEN  electrical   1 of 19 items passed, 330 s
   OPEN  slack        24 of 39 items passed, 334 s
   PASS  corners      12 of 12 items passed, 336 s
   PASS  macros       15 of 15 items passed, 389 s
   PASS  gatesim      20 of 20 items passed, 427 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  exceptions   3 of 3 items passed, 588 s
   OPEN  clocks       8 of 16 items passed, 588 s
   PASS  sdc          23 of 23 items passed, 588 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  routing      6 of 6 items passed, 968 s
   FAIL  rtl          7 of 8 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  lvs          12 of 12 items passed, 1217 s
   OPEN  drc          3 of 4 items passed, 1249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The verdict was SIGNOFF FAIL only because the ``rtl`` row in
``signoff/pending`` had nothing left to hold: the check passed all of its
items. The row is removed. The misses, in the command's words:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -15.514 ns, ...candidate[2].x[15] to ...beats_d[1]; 736 of 25671 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -1.0032 ns, m_axis_tdata[26]; 12 of 44 endpoints miss
   fail hold/func/slow_1p08V_125C: -3.457 ns, u_trellis.metric_view[78] to u_trellis.fresh_metric[18]/SCD; 802 of 25659 endpoints miss
   fail hold/func/fast_1p32V_m40C: -2.7081 ns; 1174 of 25659 endpoints miss
   fail pulse_width/func/slow_1p08V_125C: -1.7344 ns, u_trellis.metric_view[39]/CLK; 26 of 12554 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.60367 ns, u_core_reset_sync.released to m_axis_tlast/RESET_B
   fail slew/func/slow_1p08V_125C: 747 pins over; worst _326303_/A 9.62 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 34 pins over; worst ds_write_data[25]/Q 909.3 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0__278150_/X 32 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk_core: 3.0887 ns, m_axis_tdata[2]/CLK at 7.532, mean 4.443; 38 of 51 port registers over
   fail slew/func/typ_1p20V_25C: 2673.9 ps (at most 150), u_trellis.lane_unit[0].u_lane.metric_b[35]/CLK; 107 of 12546 pins over
   fail cells: 1.4303e+05 cells (at most 99000), buffers and ties aside
   fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (602.17, 430.10)

Against F1
----------

.. list-table::
   :header-rows: 1

   * - Item
     - F1 (R2, repaired at global route)
     - F2 (R3b, no repair after routing)
   * - rtl
     - 362 registers differ
     - pass, 7 of 7 items
   * - setup, slow
     - -2.94 ns, 301 endpoints
     - -15.51 ns, 736 endpoints
   * - hold, slow
     - -3.30 ns, 455 endpoints
     - -3.46 ns, 802 endpoints
   * - core-net slew, slow
     - 983 pins, worst 5.03 ns
     - 747 pins, worst 9.62 ns
   * - clock-pin slew, typical
     - 2.34 ns, 108 pins
     - 2.67 ns, 107 pins
   * - port-register skew, slow
     - 0.93 ns
     - 3.09 ns
   * - DRC
     - not finished
     - one NW.b1 marker in sign-off's copy of the layout
   * - notch in the GDS
     - 0.24 um of well layers
     - nothing but the die boundary (``make views``)

Gatesim passed 20 of 20 items on R3b's netlists, so the bench passes on the
routed netlist of the frozen RTL a second time. Setup and slew are worse than
in F1 because R3b had no repair after routing, while R2 was repaired on
global-route parasitics. The port skew is worse because the soft-value output
registers sit 3 ns late behind their clock gate's subtree.

Own checks and views
--------------------

``make checks`` on R3b's design passed: the scan shift through all eight
chains (486 and 1,722 or 1,723 registers), the four-state check on RTL and
netlist, starting utilization 52.77% and final 59.77% over the L, hold buffers
1.56% of cell area, and ``check-wells`` with no NWell marker on the whole
GDS. ``make views`` passed its agreement check, the notch test included.

C4
--

``.ci/run`` in a clean clone of ``60666d6`` with an empty ``HOME`` passed in
17 minutes 33 seconds.
