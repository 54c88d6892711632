name,figure,value
xeng,bench_array_cells,8
xeng,bench_sample_cycles,59.977
xeng,cell_area_um2,138845
xeng,core_area_um2,6.87936e+06
xeng,die_area_um2,6.90161e+06
xeng,excepted_endpoints,526
xeng,exceptions,16
xeng,hold_slack_ns,0.075084
xeng,max_delays_ns,8
xeng,period_ns,8.695
xeng,power_mw,143.215
xeng,sample_period_ratio,0.999617
xeng,setup_slack_ns,1.28488
xeng,synth_cells,5734
xeng,timed_endpoints,6763
xeng,wire_length_um,799422
xeng_135,bench_array_cells,8
xeng_135,bench_sample_cycles,59.977
xeng_135,cell_area_um2,142320
xeng_135,core_area_um2,6.87936e+06
xeng_135,die_area_um2,6.90161e+06
xeng_135,excepted_endpoints,590
xeng_135,exceptions,16
xeng_135,hold_slack_ns,0.084695
xeng_135,max_delays_ns,7.4
xeng_135,period_ns,7.407
xeng_135,power_mw,169.153
xeng_135,sample_period_ratio,0.999617
xeng_135,setup_slack_ns,0.27661
xeng_135,synth_cells,5929
xeng_135,timed_endpoints,6923
xeng_135,wire_length_um,807442
xeng_135lp,bench_array_cells,8
xeng_135lp,bench_sample_cycles,59.977
xeng_135lp,cell_area_um2,138805
xeng_135lp,core_area_um2,6.87936e+06
xeng_135lp,die_area_um2,6.90161e+06
xeng_135lp,excepted_endpoints,590
xeng_135lp,exceptions,16
xeng_135lp,hold_slack_ns,0.118395
xeng_135lp,max_delays_ns,7.4
xeng_135lp,period_ns,7.407
xeng_135lp,power_mw,127.456
xeng_135lp,sample_period_ratio,0.999617
xeng_135lp,setup_slack_ns,0.615406
xeng_135lp,synth_cells,5163
xeng_135lp,timed_endpoints,7009
xeng_135lp,wire_length_um,815619
xeng_eco,bench_array_cells,8
xeng_eco,bench_sample_cycles,59.977
xeng_eco,cell_area_um2,144058
xeng_eco,core_area_um2,6.87936e+06
xeng_eco,die_area_um2,6.90161e+06
xeng_eco,excepted_endpoints,592
xeng_eco,exceptions,16
xeng_eco,hold_slack_ns,0.072857
xeng_eco,max_delays_ns,8
xeng_eco,period_ns,8.695
xeng_eco,power_mw,143.476
xeng_eco,sample_period_ratio,0.999617
xeng_eco,setup_slack_ns,1.06088
xeng_eco,synth_cells,5881
xeng_eco,timed_endpoints,6924
xeng_eco,wire_length_um,880193
xpart,bench_array_cells,8
xpart,bench_sample_cycles,59.977
xpart,cell_area_um2,511385
xpart,core_area_um2,1.5344e+06
xpart,die_area_um2,1.55884e+06
xpart,excepted_endpoints,0
xpart,exceptions,5
xpart,hold_slack_ns,0.081434
xpart,period_ns,8.695
xpart,power_mw,34.2595
xpart,setup_slack_ns,1.133
xpart,synth_cells,22553
xpart,timed_endpoints,20955
xpart,wire_length_um,1.4996e+06
xpart_135,bench_array_cells,8
xpart_135,bench_sample_cycles,59.977
xpart_135,cell_area_um2,507622
xpart_135,core_area_um2,1.5344e+06
xpart_135,die_area_um2,1.55884e+06
xpart_135,excepted_endpoints,0
xpart_135,exceptions,5
xpart_135,hold_slack_ns,0.073307
xpart_135,period_ns,7.407
xpart_135,power_mw,40.3407
xpart_135,setup_slack_ns,0.255322
xpart_135,synth_cells,22556
xpart_135,timed_endpoints,20955
xpart_135,wire_length_um,1.48073e+06
xpart_135lp,bench_array_cells,8
xpart_135lp,bench_sample_cycles,59.977
xpart_135lp,cell_area_um2,468792
xpart_135lp,core_area_um2,1.5344e+06
xpart_135lp,die_area_um2,1.55884e+06
xpart_135lp,excepted_endpoints,0
xpart_135lp,exceptions,5
xpart_135lp,hold_slack_ns,0.109501
xpart_135lp,period_ns,7.407
xpart_135lp,power_mw,30.4863
xpart_135lp,setup_slack_ns,0.36421
xpart_135lp,synth_cells,19233
xpart_135lp,timed_endpoints,20282
xpart_135lp,wire_length_um,1.43699e+06
