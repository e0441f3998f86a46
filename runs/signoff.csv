name,figure,value
sdf_part,bench_cycles,34933
sdf_part,bench_events_per_kcycle,1000
sdf_part,bench_steady_end_ns,237931
sdf_part,bench_steady_start_ns,203074
sdf_part,cell_area_um2,468643
sdf_part,core_area_um2,1.44298e+06
sdf_part,die_area_um2,1.46402e+06
sdf_part,excepted_endpoints,362
sdf_part,exceptions,17
sdf_part,hold_slack_ns,0.053123
sdf_part,max_delays_ns,13.51
sdf_part,period_ns,8.51
sdf_part,power_mw,19.9171
sdf_part,setup_slack_ns,0.145518
sdf_part,synth_cells,16985
sdf_part,timed_endpoints,23642
sdf_part,wire_length_um,1.86879e+06
sdf_top,bench_cycles,34933
sdf_top,bench_events_per_kcycle,1000
sdf_top,bench_steady_end_ns,237931
sdf_top,bench_steady_start_ns,203074
sdf_top,cell_area_um2,346676
sdf_top,core_area_um2,6.47993e+06
sdf_top,die_area_um2,6.54129e+06
sdf_top,excepted_endpoints,170
sdf_top,exceptions,16
sdf_top,hold_slack_ns,0.1027
sdf_top,max_delays_ns,8.51
sdf_top,period_ns,8.51
sdf_top,power_mw,86.9041
sdf_top,setup_slack_ns,1.4622
sdf_top,synth_cells,10836
sdf_top,timed_endpoints,18395
sdf_top,wire_length_um,833300
