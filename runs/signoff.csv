name,figure,value
fruitane_jdm,bench_burst_pair_cycles,776
fruitane_jdm,bench_latency_cycles,1786
fruitane_jdm,cell_area_um2,2.38362e+06
fruitane_jdm,core_area_um2,6.02078e+06
fruitane_jdm,die_area_um2,6.0628e+06
fruitane_jdm,excepted_endpoints,920
fruitane_jdm,exceptions,12
fruitane_jdm,hold_slack_ns,-3.45705
fruitane_jdm,max_delays_ns,7
fruitane_jdm,period_ns,7.142
fruitane_jdm,power_mw,103.104
fruitane_jdm,setup_slack_ns,-15.5136
fruitane_jdm,synth_cells,318985
fruitane_jdm,timed_endpoints,51616
fruitane_jdm,wire_length_um,8.67115e+06
