name,figure,value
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
