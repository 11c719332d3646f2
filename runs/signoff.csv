name,figure,value
fruitane_jdm,bench_burst_pair_cycles,776
fruitane_jdm,bench_latency_cycles,1786
fruitane_jdm,cell_area_um2,2.41761e+06
fruitane_jdm,core_area_um2,5.9979e+06
fruitane_jdm,die_area_um2,6.03985e+06
fruitane_jdm,excepted_endpoints,920
fruitane_jdm,exceptions,16
fruitane_jdm,hold_slack_ns,0.037863
fruitane_jdm,max_delays_ns,10.5
fruitane_jdm,period_ns,7.142
fruitane_jdm,power_mw,103.061
fruitane_jdm,setup_slack_ns,-0.565672
fruitane_jdm,synth_cells,318109
fruitane_jdm,timed_endpoints,51540
fruitane_jdm,wire_length_um,8.31083e+06
fruitane_jdm_eco,bench_burst_pair_cycles,776
fruitane_jdm_eco,bench_latency_cycles,1786
fruitane_jdm_eco,cell_area_um2,2.43523e+06
fruitane_jdm_eco,core_area_um2,5.9979e+06
fruitane_jdm_eco,die_area_um2,6.03985e+06
fruitane_jdm_eco,excepted_endpoints,920
fruitane_jdm_eco,exceptions,16
fruitane_jdm_eco,hold_slack_ns,0.028316
fruitane_jdm_eco,max_delays_ns,10.5
fruitane_jdm_eco,period_ns,7.142
fruitane_jdm_eco,power_mw,103.426
fruitane_jdm_eco,setup_slack_ns,-0.596365
fruitane_jdm_eco,synth_cells,318109
fruitane_jdm_eco,timed_endpoints,51540
fruitane_jdm_eco,wire_length_um,8.31879e+06
