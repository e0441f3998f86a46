name,figure,value
sdf_part,bench_cycles,34933
sdf_part,bench_events_per_kcycle,1000
sdf_part,bench_steady_end_ns,237931
sdf_part,bench_steady_start_ns,203074
sdf_part,cell_area_um2,459132
sdf_part,core_area_um2,1.38552e+06
sdf_part,die_area_um2,1.40623e+06
sdf_part,excepted_endpoints,360
sdf_part,exceptions,17
sdf_part,hold_slack_ns,0.054026
sdf_part,max_delays_ns,13.51
sdf_part,period_ns,8.51
sdf_part,power_mw,11.5551
sdf_part,setup_slack_ns,0.262498
sdf_part,synth_cells,13479
sdf_part,timed_endpoints,23660
sdf_part,wire_length_um,1.84736e+06
sdf_part_14,bench_cycles,34933
sdf_part_14,bench_events_per_kcycle,1000
sdf_part_14,bench_steady_end_ns,237931
sdf_part_14,bench_steady_start_ns,203074
sdf_part_14,cell_area_um2,464593
sdf_part_14,core_area_um2,1.38552e+06
sdf_part_14,die_area_um2,1.40623e+06
sdf_part_14,excepted_endpoints,362
sdf_part_14,exceptions,17
sdf_part_14,hold_slack_ns,0.070088
sdf_part_14,max_delays_ns,13.51
sdf_part_14,period_ns,8.51
sdf_part_14,power_mw,11.6773
sdf_part_14,setup_slack_ns,0.243408
sdf_part_14,synth_cells,13387
sdf_part_14,timed_endpoints,23866
sdf_part_14,wire_length_um,1.82428e+06
sdf_part_141,bench_cycles,34933
sdf_part_141,bench_events_per_kcycle,1000
sdf_part_141,bench_steady_end_ns,237931
sdf_part_141,bench_steady_start_ns,203074
sdf_part_141,cell_area_um2,464564
sdf_part_141,core_area_um2,1.38552e+06
sdf_part_141,die_area_um2,1.40623e+06
sdf_part_141,excepted_endpoints,362
sdf_part_141,exceptions,17
sdf_part_141,hold_slack_ns,0.07089
sdf_part_141,max_delays_ns,13.51
sdf_part_141,period_ns,8.51
sdf_part_141,power_mw,11.6803
sdf_part_141,setup_slack_ns,0.236887
sdf_part_141,synth_cells,13387
sdf_part_141,timed_endpoints,23866
sdf_part_141,wire_length_um,1.82433e+06
sdf_top,bench_cycles,34933
sdf_top,bench_events_per_kcycle,1000
sdf_top,bench_steady_end_ns,237931
sdf_top,bench_steady_start_ns,203074
sdf_top,cell_area_um2,345665
sdf_top,core_area_um2,6.22852e+06
sdf_top,die_area_um2,6.28991e+06
sdf_top,excepted_endpoints,168
sdf_top,exceptions,16
sdf_top,hold_slack_ns,0.089212
sdf_top,max_delays_ns,8.51
sdf_top,period_ns,8.51
sdf_top,power_mw,51.8885
sdf_top,setup_slack_ns,1.2851
sdf_top,synth_cells,9819
sdf_top,timed_endpoints,18067
sdf_top,wire_length_um,784163
sdf_top_14,bench_cycles,34933
sdf_top_14,bench_events_per_kcycle,1000
sdf_top_14,bench_steady_end_ns,237931
sdf_top_14,bench_steady_start_ns,203074
sdf_top_14,cell_area_um2,345821
sdf_top_14,core_area_um2,6.22852e+06
sdf_top_14,die_area_um2,6.28991e+06
sdf_top_14,excepted_endpoints,170
sdf_top_14,exceptions,16
sdf_top_14,hold_slack_ns,0.092652
sdf_top_14,max_delays_ns,8.51
sdf_top_14,period_ns,8.51
sdf_top_14,power_mw,52.4303
sdf_top_14,setup_slack_ns,0.376233
sdf_top_14,synth_cells,9611
sdf_top_14,timed_endpoints,18493
sdf_top_14,wire_length_um,790570
sdf_top_141,bench_cycles,34933
sdf_top_141,bench_events_per_kcycle,1000
sdf_top_141,bench_steady_end_ns,237931
sdf_top_141,bench_steady_start_ns,203074
sdf_top_141,cell_area_um2,345821
sdf_top_141,core_area_um2,6.22852e+06
sdf_top_141,die_area_um2,6.28991e+06
sdf_top_141,excepted_endpoints,170
sdf_top_141,exceptions,16
sdf_top_141,hold_slack_ns,0.102048
sdf_top_141,max_delays_ns,8.51
sdf_top_141,period_ns,8.51
sdf_top_141,power_mw,52.4422
sdf_top_141,setup_slack_ns,0.376233
sdf_top_141,synth_cells,9611
sdf_top_141,timed_endpoints,18493
sdf_top_141,wire_length_um,790570
sdf_top_eco,bench_cycles,34933
sdf_top_eco,bench_events_per_kcycle,1000
sdf_top_eco,bench_steady_end_ns,237931
sdf_top_eco,bench_steady_start_ns,203074
sdf_top_eco,cell_area_um2,345821
sdf_top_eco,core_area_um2,6.22852e+06
sdf_top_eco,die_area_um2,6.28991e+06
sdf_top_eco,excepted_endpoints,170
sdf_top_eco,exceptions,16
sdf_top_eco,hold_slack_ns,0.10161
sdf_top_eco,max_delays_ns,8.51
sdf_top_eco,period_ns,8.51
sdf_top_eco,power_mw,53.1681
sdf_top_eco,setup_slack_ns,0.376232
sdf_top_eco,synth_cells,9611
sdf_top_eco,timed_endpoints,18493
sdf_top_eco,wire_length_um,790570
