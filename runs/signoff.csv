name,figure,value
rdg_part,bench_line_cycles,6376
rdg_part,cell_area_um2,561076
rdg_part,core_area_um2,2.26567e+06
rdg_part,die_area_um2,2.33379e+06
rdg_part,excepted_endpoints,133
rdg_part,exceptions,17
rdg_part,hold_slack_ns,0.047072
rdg_part,max_delays_ns,38
rdg_part,period_ns,8.333
rdg_part,power_mw,33.4742
rdg_part,setup_slack_ns,0.07971
rdg_part,synth_cells,26322
rdg_part,timed_endpoints,20335
rdg_part,wire_length_um,2.23962e+06
rdg_top,bench_line_cycles,6376
rdg_top,cell_area_um2,684969
rdg_top,core_area_um2,1.24346e+07
rdg_top,die_area_um2,1.26079e+07
rdg_top,excepted_endpoints,545
rdg_top,exceptions,17
rdg_top,hold_slack_ns,0.107116
rdg_top,max_delays_ns,38
rdg_top,period_ns,8.333
rdg_top,power_mw,198.908
rdg_top,setup_slack_ns,0.223085
rdg_top,synth_cells,26994
rdg_top,timed_endpoints,23765
rdg_top,wire_length_um,4.3223e+06
