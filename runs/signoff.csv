name,figure,value
xeng,bench_array_cells,8
xeng,bench_sample_cycles,59.977
xeng,cell_area_um2,140226
xeng,core_area_um2,6.87936e+06
xeng,die_area_um2,6.90161e+06
xeng,excepted_endpoints,526
xeng,exceptions,16
xeng,hold_slack_ns,0.054769
xeng,max_delays_ns,8
xeng,period_ns,8.695
xeng,power_mw,144.84
xeng,sample_period_ratio,0.999617
xeng,setup_slack_ns,1.50324
xeng,synth_cells,5749
xeng,timed_endpoints,6768
xeng,wire_length_um,786427
xeng_135,bench_array_cells,8
xeng_135,bench_sample_cycles,59.977
xeng_135,cell_area_um2,141491
xeng_135,core_area_um2,6.87936e+06
xeng_135,die_area_um2,6.90161e+06
xeng_135,excepted_endpoints,590
xeng_135,exceptions,16
xeng_135,hold_slack_ns,0.075174
xeng_135,max_delays_ns,7.4
xeng_135,period_ns,7.407
xeng_135,power_mw,168.676
xeng_135,sample_period_ratio,0.999617
xeng_135,setup_slack_ns,0.199766
xeng_135,synth_cells,5936
xeng_135,timed_endpoints,6928
xeng_135,wire_length_um,861283
xeng_135lp,bench_array_cells,8
xeng_135lp,bench_sample_cycles,59.977
xeng_135lp,cell_area_um2,137717
xeng_135lp,core_area_um2,6.87936e+06
xeng_135lp,die_area_um2,6.90161e+06
xeng_135lp,excepted_endpoints,590
xeng_135lp,exceptions,16
xeng_135lp,hold_slack_ns,0.111444
xeng_135lp,max_delays_ns,7.4
xeng_135lp,period_ns,7.407
xeng_135lp,power_mw,128.448
xeng_135lp,sample_period_ratio,0.999617
xeng_135lp,setup_slack_ns,0.226729
xeng_135lp,synth_cells,5192
xeng_135lp,timed_endpoints,7014
xeng_135lp,wire_length_um,815830
xeng_eco,bench_array_cells,8
xeng_eco,bench_sample_cycles,59.977
xeng_eco,cell_area_um2,143650
xeng_eco,core_area_um2,6.87936e+06
xeng_eco,die_area_um2,6.90161e+06
xeng_eco,excepted_endpoints,592
xeng_eco,exceptions,16
xeng_eco,hold_slack_ns,0.0542
xeng_eco,max_delays_ns,8
xeng_eco,period_ns,8.695
xeng_eco,power_mw,145.093
xeng_eco,sample_period_ratio,0.999617
xeng_eco,setup_slack_ns,0.115364
xeng_eco,synth_cells,5882
xeng_eco,timed_endpoints,6929
xeng_eco,wire_length_um,869214
xpart,bench_array_cells,8
xpart,bench_sample_cycles,59.977
xpart,cell_area_um2,511309
xpart,core_area_um2,1.5344e+06
xpart,die_area_um2,1.55884e+06
xpart,excepted_endpoints,0
xpart,exceptions,5
xpart,hold_slack_ns,0.078824
xpart,period_ns,8.695
xpart,power_mw,34.5112
xpart,setup_slack_ns,1.14989
xpart,synth_cells,22540
xpart,timed_endpoints,20955
xpart,wire_length_um,1.45653e+06
xpart_135,bench_array_cells,8
xpart_135,bench_sample_cycles,59.977
xpart_135,cell_area_um2,512452
xpart_135,core_area_um2,1.5344e+06
xpart_135,die_area_um2,1.55884e+06
xpart_135,excepted_endpoints,0
xpart_135,exceptions,5
xpart_135,hold_slack_ns,0.090388
xpart_135,period_ns,7.407
xpart_135,power_mw,40.3683
xpart_135,setup_slack_ns,0.363974
xpart_135,synth_cells,22552
xpart_135,timed_endpoints,20955
xpart_135,wire_length_um,1.57243e+06
xpart_135lp,bench_array_cells,8
xpart_135lp,bench_sample_cycles,59.977
xpart_135lp,cell_area_um2,470302
xpart_135lp,core_area_um2,1.5344e+06
xpart_135lp,die_area_um2,1.55884e+06
xpart_135lp,excepted_endpoints,0
xpart_135lp,exceptions,5
xpart_135lp,hold_slack_ns,0.105521
xpart_135lp,period_ns,7.407
xpart_135lp,power_mw,30.732
xpart_135lp,setup_slack_ns,0.091458
xpart_135lp,synth_cells,19204
xpart_135lp,timed_endpoints,20282
xpart_135lp,wire_length_um,1.43843e+06
