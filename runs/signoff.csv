name,figure,value
ppe_cluster,bench_cycles_per_header,5.7
ppe_cluster,bench_cycles_per_header_l16,5.37
ppe_cluster,bench_cycles_per_header_l30,5.37
ppe_cluster,bench_cycles_per_header_l32,5.4
ppe_cluster,bench_cycles_per_header_l40,5.43
ppe_cluster,bench_cycles_per_header_l64,5.7
ppe_cluster,bench_cycles_per_header_l8,5.39
ppe_cluster,bench_four_table_cycles_per_header,6.63
ppe_cluster,bench_four_table_cycles_per_header_l16,5.53
ppe_cluster,bench_four_table_cycles_per_header_l30,5.59
ppe_cluster,bench_four_table_cycles_per_header_l32,5.63
ppe_cluster,bench_four_table_cycles_per_header_l40,5.78
ppe_cluster,bench_four_table_cycles_per_header_l64,6.63
ppe_cluster,bench_four_table_cycles_per_header_l8,5.5
ppe_cluster,bench_reply_issue_cycles,8.43
ppe_cluster,bench_reply_wake_cycles,5
ppe_cluster,cell_area_um2,6891.34
ppe_cluster,core_area_um2,53785.6
ppe_cluster,die_area_um2,54813.2
ppe_cluster,excepted_endpoints,733
ppe_cluster,exceptions,13
ppe_cluster,hold_slack_ns,0.008773
ppe_cluster,max_delays_ns,15.111
ppe_cluster,period_ns,1.111
ppe_cluster,power_mw,223.382
ppe_cluster,setup_slack_ns,0.030779
ppe_cluster,synth_cells,18655
ppe_cluster,timed_endpoints,40753
ppe_cluster,wire_length_um,603199
ppe_cluster_eco,bench_cycles_per_header,5.74
ppe_cluster_eco,bench_cycles_per_header_l16,5.35
ppe_cluster_eco,bench_cycles_per_header_l30,5.39
ppe_cluster_eco,bench_cycles_per_header_l32,5.37
ppe_cluster_eco,bench_cycles_per_header_l40,5.45
ppe_cluster_eco,bench_cycles_per_header_l64,5.74
ppe_cluster_eco,bench_cycles_per_header_l8,5.34
ppe_cluster_eco,bench_four_table_cycles_per_header,6.62
ppe_cluster_eco,bench_four_table_cycles_per_header_l16,5.5
ppe_cluster_eco,bench_four_table_cycles_per_header_l30,5.61
ppe_cluster_eco,bench_four_table_cycles_per_header_l32,5.65
ppe_cluster_eco,bench_four_table_cycles_per_header_l40,5.8
ppe_cluster_eco,bench_four_table_cycles_per_header_l64,6.62
ppe_cluster_eco,bench_four_table_cycles_per_header_l8,5.51
ppe_cluster_eco,bench_reply_issue_cycles,5.13
ppe_cluster_eco,bench_reply_wake_cycles,5
ppe_cluster_eco,cell_area_um2,6891.34
ppe_cluster_eco,core_area_um2,53785.6
ppe_cluster_eco,die_area_um2,54813.2
ppe_cluster_eco,eco_top_cells_changed,0
ppe_cluster_eco,excepted_endpoints,733
ppe_cluster_eco,exceptions,13
ppe_cluster_eco,hold_slack_ns,0.008773
ppe_cluster_eco,max_delays_ns,15.111
ppe_cluster_eco,period_ns,1.111
ppe_cluster_eco,power_mw,223.53
ppe_cluster_eco,setup_slack_ns,0.030779
ppe_cluster_eco,synth_cells,18655
ppe_cluster_eco,timed_endpoints,40753
ppe_cluster_eco,wire_length_um,603199
ppe_engine,bench_cycles_per_header,5.7
ppe_engine,bench_cycles_per_header_l16,5.37
ppe_engine,bench_cycles_per_header_l30,5.37
ppe_engine,bench_cycles_per_header_l32,5.4
ppe_engine,bench_cycles_per_header_l40,5.43
ppe_engine,bench_cycles_per_header_l64,5.7
ppe_engine,bench_cycles_per_header_l8,5.39
ppe_engine,bench_reply_issue_cycles,8.43
ppe_engine,bench_reply_wake_cycles,5
ppe_engine,cell_area_um2,1395.76
ppe_engine,core_area_um2,4134.65
ppe_engine,die_area_um2,4419.88
ppe_engine,excepted_endpoints,0
ppe_engine,exceptions,2
ppe_engine,hold_slack_ns,0.008599
ppe_engine,period_ns,1.111
ppe_engine,power_mw,38.7149
ppe_engine,setup_slack_ns,0.015207
ppe_engine,synth_cells,5955
ppe_engine,timed_endpoints,10524
ppe_engine,wire_length_um,70337.7
ppe_engine_eco,bench_cycles_per_header,5.74
ppe_engine_eco,bench_cycles_per_header_l16,5.35
ppe_engine_eco,bench_cycles_per_header_l30,5.39
ppe_engine_eco,bench_cycles_per_header_l32,5.37
ppe_engine_eco,bench_cycles_per_header_l40,5.45
ppe_engine_eco,bench_cycles_per_header_l64,5.74
ppe_engine_eco,bench_cycles_per_header_l8,5.34
ppe_engine_eco,bench_reply_issue_cycles,5.13
ppe_engine_eco,bench_reply_wake_cycles,5
ppe_engine_eco,cell_area_um2,1410.43
ppe_engine_eco,core_area_um2,4134.65
ppe_engine_eco,die_area_um2,4419.88
ppe_engine_eco,eco_cells_added_moved,125
ppe_engine_eco,excepted_endpoints,0
ppe_engine_eco,exceptions,2
ppe_engine_eco,hold_slack_ns,0.007727
ppe_engine_eco,period_ns,1.111
ppe_engine_eco,power_mw,38.7501
ppe_engine_eco,setup_slack_ns,0.012048
ppe_engine_eco,synth_cells,5989
ppe_engine_eco,timed_endpoints,10528
ppe_engine_eco,wire_length_um,72694.6
ppe_table_access,bench_cycles_per_header,5.7
ppe_table_access,bench_cycles_per_header_l16,5.37
ppe_table_access,bench_cycles_per_header_l30,5.37
ppe_table_access,bench_cycles_per_header_l32,5.4
ppe_table_access,bench_cycles_per_header_l40,5.43
ppe_table_access,bench_cycles_per_header_l64,5.7
ppe_table_access,bench_cycles_per_header_l8,5.39
ppe_table_access,bench_reply_issue_cycles,8.43
ppe_table_access,bench_reply_wake_cycles,5
ppe_table_access,cell_area_um2,2554.47
ppe_table_access,core_area_um2,6051.28
ppe_table_access,die_area_um2,6451.82
ppe_table_access,excepted_endpoints,0
ppe_table_access,exceptions,2
ppe_table_access,hold_slack_ns,0.006411
ppe_table_access,period_ns,1.111
ppe_table_access,power_mw,55.433
ppe_table_access,setup_slack_ns,0.008558
ppe_table_access,synth_cells,14000
ppe_table_access,timed_endpoints,12618
ppe_table_access,wire_length_um,182606
