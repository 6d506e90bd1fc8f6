name,figure,value
pwt_engine,bench_box_interval_cycles,2048
pwt_engine,bench_credit_level_0_cycles,6886
pwt_engine,bench_credit_level_1_cycles,14326
pwt_engine,bench_credit_level_2_cycles,10841
pwt_engine,bench_credit_level_3_cycles,5846
pwt_engine,bench_steady_end_ns,66936
pwt_engine,bench_steady_start_ns,46459
pwt_engine,bench_translators,1
pwt_engine,box_interval_times_translators,2048
pwt_engine,cell_area_um2,3597.89
pwt_engine,core_area_um2,166189
pwt_engine,die_area_um2,167918
pwt_engine,excepted_endpoints,344
pwt_engine,exceptions,14
pwt_engine,hold_slack_ns,0.005863
pwt_engine,max_delays_ns,10.909
pwt_engine,period_ns,0.909
pwt_engine,power_mw,536.056
pwt_engine,setup_slack_ns,0.081563
pwt_engine,synth_cells,17754
pwt_engine,timed_endpoints,22887
pwt_engine,wire_length_um,304325
pwt_engine_1g2,bench_box_interval_cycles,2048
pwt_engine_1g2,bench_credit_level_0_cycles,6166
pwt_engine_1g2,bench_credit_level_1_cycles,14332
pwt_engine_1g2,bench_credit_level_2_cycles,6252
pwt_engine_1g2,bench_credit_level_3_cycles,9768
pwt_engine_1g2,bench_steady_end_ns,64012
pwt_engine_1g2,bench_steady_start_ns,45246
pwt_engine_1g2,bench_translators,1
pwt_engine_1g2,box_interval_times_translators,2048
pwt_engine_1g2,cell_area_um2,3961.11
pwt_engine_1g2,core_area_um2,166189
pwt_engine_1g2,die_area_um2,167918
pwt_engine_1g2,excepted_endpoints,344
pwt_engine_1g2,exceptions,14
pwt_engine_1g2,hold_slack_ns,0.014433
pwt_engine_1g2,max_delays_ns,10.833
pwt_engine_1g2,period_ns,0.833
pwt_engine_1g2,power_mw,569.158
pwt_engine_1g2,setup_slack_ns,0.031521
pwt_engine_1g2,synth_cells,18105
pwt_engine_1g2,timed_endpoints,22887
pwt_engine_1g2,wire_length_um,311104
pwt_engine_eco1,bench_box_interval_cycles,2048
pwt_engine_eco1,bench_credit_level_0_cycles,6886
pwt_engine_eco1,bench_credit_level_1_cycles,14326
pwt_engine_eco1,bench_credit_level_2_cycles,10841
pwt_engine_eco1,bench_credit_level_3_cycles,5846
pwt_engine_eco1,bench_steady_end_ns,66936
pwt_engine_eco1,bench_steady_start_ns,46459
pwt_engine_eco1,bench_translators,1
pwt_engine_eco1,box_interval_times_translators,2048
pwt_engine_eco1,cell_area_um2,3597.89
pwt_engine_eco1,core_area_um2,166189
pwt_engine_eco1,die_area_um2,167918
pwt_engine_eco1,excepted_endpoints,344
pwt_engine_eco1,exceptions,14
pwt_engine_eco1,hold_slack_ns,0.005863
pwt_engine_eco1,max_delays_ns,10.909
pwt_engine_eco1,period_ns,0.909
pwt_engine_eco1,power_mw,536.228
pwt_engine_eco1,setup_slack_ns,0.081563
pwt_engine_eco1,synth_cells,17754
pwt_engine_eco1,timed_endpoints,22887
pwt_engine_eco1,wire_length_um,304325
pwt_engine_eco2,bench_box_interval_cycles,2048
pwt_engine_eco2,bench_credit_level_0_cycles,0
pwt_engine_eco2,bench_credit_level_1_cycles,5976
pwt_engine_eco2,bench_credit_level_2_cycles,9027
pwt_engine_eco2,bench_credit_level_3_cycles,10713
pwt_engine_eco2,bench_steady_end_ns,66936
pwt_engine_eco2,bench_steady_start_ns,46459
pwt_engine_eco2,bench_translators,1
pwt_engine_eco2,box_interval_times_translators,2048
pwt_engine_eco2,cell_area_um2,3598.08
pwt_engine_eco2,core_area_um2,166189
pwt_engine_eco2,die_area_um2,167918
pwt_engine_eco2,excepted_endpoints,344
pwt_engine_eco2,exceptions,14
pwt_engine_eco2,hold_slack_ns,0.005861
pwt_engine_eco2,max_delays_ns,10.909
pwt_engine_eco2,period_ns,0.909
pwt_engine_eco2,power_mw,536.228
pwt_engine_eco2,setup_slack_ns,0.081563
pwt_engine_eco2,synth_cells,17719
pwt_engine_eco2,timed_endpoints,22887
pwt_engine_eco2,wire_length_um,304411
pwt_engine_eco3,bench_box_interval_cycles,2048
pwt_engine_eco3,bench_credit_level_0_cycles,0
pwt_engine_eco3,bench_credit_level_1_cycles,5976
pwt_engine_eco3,bench_credit_level_2_cycles,9027
pwt_engine_eco3,bench_credit_level_3_cycles,10713
pwt_engine_eco3,bench_steady_end_ns,66936
pwt_engine_eco3,bench_steady_start_ns,46459
pwt_engine_eco3,bench_translators,1
pwt_engine_eco3,box_interval_times_translators,2048
pwt_engine_eco3,cell_area_um2,3598.08
pwt_engine_eco3,core_area_um2,166189
pwt_engine_eco3,die_area_um2,167918
pwt_engine_eco3,excepted_endpoints,344
pwt_engine_eco3,exceptions,14
pwt_engine_eco3,hold_slack_ns,0.005861
pwt_engine_eco3,max_delays_ns,10.909
pwt_engine_eco3,period_ns,0.909
pwt_engine_eco3,power_mw,536.231
pwt_engine_eco3,setup_slack_ns,0.081563
pwt_engine_eco3,synth_cells,17714
pwt_engine_eco3,timed_endpoints,22887
pwt_engine_eco3,wire_length_um,304411
pwt_engine_eco4,bench_box_interval_cycles,2048
pwt_engine_eco4,bench_credit_level_0_cycles,0
pwt_engine_eco4,bench_credit_level_1_cycles,5976
pwt_engine_eco4,bench_credit_level_2_cycles,9027
pwt_engine_eco4,bench_credit_level_3_cycles,10713
pwt_engine_eco4,bench_steady_end_ns,66936
pwt_engine_eco4,bench_steady_start_ns,46459
pwt_engine_eco4,bench_translators,1
pwt_engine_eco4,box_interval_times_translators,2048
pwt_engine_eco4,cell_area_um2,3598.08
pwt_engine_eco4,core_area_um2,166189
pwt_engine_eco4,die_area_um2,167918
pwt_engine_eco4,excepted_endpoints,344
pwt_engine_eco4,exceptions,14
pwt_engine_eco4,hold_slack_ns,0.005861
pwt_engine_eco4,max_delays_ns,10.909
pwt_engine_eco4,period_ns,0.909
pwt_engine_eco4,power_mw,536.231
pwt_engine_eco4,setup_slack_ns,0.081563
pwt_engine_eco4,synth_cells,17733
pwt_engine_eco4,timed_endpoints,22887
pwt_engine_eco4,wire_length_um,304533
pwt_lane,bench_box_interval_cycles,2048
pwt_lane,bench_credit_level_0_cycles,6886
pwt_lane,bench_credit_level_1_cycles,14326
pwt_lane,bench_credit_level_2_cycles,10841
pwt_lane,bench_credit_level_3_cycles,5846
pwt_lane,bench_steady_end_ns,66936
pwt_lane,bench_steady_start_ns,46459
pwt_lane,bench_translators,1
pwt_lane,cell_area_um2,5181.38
pwt_lane,core_area_um2,22357
pwt_lane,die_area_um2,23021.2
pwt_lane,excepted_endpoints,0
pwt_lane,exceptions,4
pwt_lane,hold_slack_ns,0.005652
pwt_lane,period_ns,0.909
pwt_lane,power_mw,89.0372
pwt_lane,setup_slack_ns,0.031428
pwt_lane,synth_cells,26944
pwt_lane,timed_endpoints,29164
pwt_lane,wire_length_um,220422
pwt_lane_1g2,bench_box_interval_cycles,2048
pwt_lane_1g2,bench_credit_level_0_cycles,6166
pwt_lane_1g2,bench_credit_level_1_cycles,14332
pwt_lane_1g2,bench_credit_level_2_cycles,6252
pwt_lane_1g2,bench_credit_level_3_cycles,9768
pwt_lane_1g2,bench_steady_end_ns,64012
pwt_lane_1g2,bench_steady_start_ns,45246
pwt_lane_1g2,bench_translators,1
pwt_lane_1g2,cell_area_um2,5213.18
pwt_lane_1g2,core_area_um2,22357
pwt_lane_1g2,die_area_um2,23021.2
pwt_lane_1g2,excepted_endpoints,0
pwt_lane_1g2,exceptions,4
pwt_lane_1g2,hold_slack_ns,0.006694
pwt_lane_1g2,period_ns,0.833
pwt_lane_1g2,power_mw,94.5163
pwt_lane_1g2,setup_slack_ns,0.035575
pwt_lane_1g2,synth_cells,27079
pwt_lane_1g2,timed_endpoints,29164
pwt_lane_1g2,wire_length_um,224258
pwt_lane_eco1,bench_box_interval_cycles,2048
pwt_lane_eco1,bench_credit_level_0_cycles,6886
pwt_lane_eco1,bench_credit_level_1_cycles,14326
pwt_lane_eco1,bench_credit_level_2_cycles,10841
pwt_lane_eco1,bench_credit_level_3_cycles,5846
pwt_lane_eco1,bench_steady_end_ns,66936
pwt_lane_eco1,bench_steady_start_ns,46459
pwt_lane_eco1,bench_translators,1
pwt_lane_eco1,cell_area_um2,5216.16
pwt_lane_eco1,core_area_um2,22357
pwt_lane_eco1,die_area_um2,23021.2
pwt_lane_eco1,excepted_endpoints,0
pwt_lane_eco1,exceptions,4
pwt_lane_eco1,hold_slack_ns,0.005652
pwt_lane_eco1,period_ns,0.909
pwt_lane_eco1,power_mw,89.066
pwt_lane_eco1,setup_slack_ns,0.016699
pwt_lane_eco1,synth_cells,27189
pwt_lane_eco1,timed_endpoints,29164
pwt_lane_eco1,wire_length_um,222283
pwt_lane_eco3,bench_box_interval_cycles,2048
pwt_lane_eco3,bench_credit_level_0_cycles,0
pwt_lane_eco3,bench_credit_level_1_cycles,5976
pwt_lane_eco3,bench_credit_level_2_cycles,9027
pwt_lane_eco3,bench_credit_level_3_cycles,10713
pwt_lane_eco3,bench_steady_end_ns,66936
pwt_lane_eco3,bench_steady_start_ns,46459
pwt_lane_eco3,bench_translators,1
pwt_lane_eco3,cell_area_um2,5216.16
pwt_lane_eco3,core_area_um2,22357
pwt_lane_eco3,die_area_um2,23021.2
pwt_lane_eco3,excepted_endpoints,0
pwt_lane_eco3,exceptions,4
pwt_lane_eco3,hold_slack_ns,0.005653
pwt_lane_eco3,period_ns,0.909
pwt_lane_eco3,power_mw,89.0665
pwt_lane_eco3,setup_slack_ns,0.016699
pwt_lane_eco3,synth_cells,27309
pwt_lane_eco3,timed_endpoints,29164
pwt_lane_eco3,wire_length_um,222626
