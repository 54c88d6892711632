name,figure,value
xeng,bench_array_cells,8
xeng,bench_sample_cycles,59.977
xeng,cell_area_um2,138092
xeng,core_area_um2,6.90161e+06
xeng,die_area_um2,6.90161e+06
xeng,excepted_endpoints,526
xeng,exceptions,16
xeng,hold_slack_ns,0.068296
xeng,max_delays_ns,8
xeng,period_ns,8.695
xeng,power_mw,145.514
xeng,sample_period_ratio,0.999617
xeng,setup_slack_ns,1.33055
xeng,synth_cells,5743
xeng,timed_endpoints,6763
xeng,wire_length_um,753342
xpart,bench_array_cells,8
xpart,bench_sample_cycles,59.977
xpart,cell_area_um2,517451
xpart,core_area_um2,1.53873e+06
xpart,die_area_um2,1.55884e+06
xpart,excepted_endpoints,0
xpart,exceptions,5
xpart,hold_slack_ns,0.089955
xpart,period_ns,8.695
xpart,power_mw,34.7342
xpart,setup_slack_ns,0.866106
xpart,synth_cells,22553
xpart,timed_endpoints,20955
xpart,wire_length_um,1.57988e+06
