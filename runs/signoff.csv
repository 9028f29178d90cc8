name,figure,value
orr,bench_data_patterns_a_delivered,14
orr,bench_data_patterns_a_detected,16
orr,bench_data_patterns_a_sent,16
orr,bench_data_patterns_b_delivered,0
orr,bench_data_patterns_b_detected_as_b,0
orr,bench_data_patterns_b_sent,0
orr,bench_data_patterns_data_windows,0
orr,bench_data_patterns_no_buffer,0
orr,bench_data_patterns_too_soon,0
orr,bench_dense_a_delivered,1
orr,bench_dense_a_detected,21
orr,bench_dense_a_sent,37
orr,bench_dense_b_delivered,1
orr,bench_dense_b_detected_as_b,1
orr,bench_dense_b_sent,1
orr,bench_dense_data_windows,0
orr,bench_dense_no_buffer,12
orr,bench_dense_too_soon,4
orr,bench_latency_cycles,4187
orr,bench_overlap_a_delivered,12
orr,bench_overlap_a_detected,18
orr,bench_overlap_a_sent,31
orr,bench_overlap_b_delivered,14
orr,bench_overlap_b_detected_as_b,14
orr,bench_overlap_b_sent,31
orr,bench_overlap_data_windows,0
orr,bench_overlap_no_buffer,0
orr,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr,bench_overlap_rule_ratio1_percent,16.11
orr,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr,bench_overlap_rule_ratio2_percent,74.94
orr,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr,bench_overlap_rule_ratio3_percent,99.02
orr,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr,bench_overlap_rule_ratio4_percent,100
orr,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr,bench_overlap_rule_ratio5_percent,100
orr,bench_overlap_too_soon,0
orr,bench_resolve_cycles,3082
orr,bench_workload_a_delivered,14
orr,bench_workload_a_detected,25
orr,bench_workload_a_sent,40
orr,bench_workload_b_delivered,3
orr,bench_workload_b_detected_as_b,4
orr,bench_workload_b_sent,32
orr,bench_workload_data_windows,0
orr,bench_workload_no_buffer,0
orr,bench_workload_too_soon,0
orr,cell_area_um2,539987
orr,core_area_um2,2.47608e+06
orr,die_area_um2,2.81392e+06
orr,excepted_endpoints,1252
orr,exceptions,14
orr,hold_slack_ns,0.08017
orr,max_delays_ns,98.7
orr,period_ns,8.7
orr,power_mw,12.2551
orr,setup_slack_ns,1.27735
orr,synth_cells,23598
orr,timed_endpoints,23579
orr,wire_length_um,1.74755e+06
orr_130,bench_data_patterns_a_delivered,14
orr_130,bench_data_patterns_a_detected,16
orr_130,bench_data_patterns_a_sent,16
orr_130,bench_data_patterns_b_delivered,0
orr_130,bench_data_patterns_b_detected_as_b,0
orr_130,bench_data_patterns_b_sent,0
orr_130,bench_data_patterns_data_windows,0
orr_130,bench_data_patterns_no_buffer,0
orr_130,bench_data_patterns_too_soon,0
orr_130,bench_dense_a_delivered,1
orr_130,bench_dense_a_detected,21
orr_130,bench_dense_a_sent,37
orr_130,bench_dense_b_delivered,1
orr_130,bench_dense_b_detected_as_b,1
orr_130,bench_dense_b_sent,1
orr_130,bench_dense_data_windows,0
orr_130,bench_dense_no_buffer,12
orr_130,bench_dense_too_soon,4
orr_130,bench_latency_cycles,4187
orr_130,bench_overlap_a_delivered,12
orr_130,bench_overlap_a_detected,18
orr_130,bench_overlap_a_sent,31
orr_130,bench_overlap_b_delivered,14
orr_130,bench_overlap_b_detected_as_b,14
orr_130,bench_overlap_b_sent,31
orr_130,bench_overlap_data_windows,0
orr_130,bench_overlap_no_buffer,0
orr_130,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_130,bench_overlap_rule_ratio1_percent,16.11
orr_130,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_130,bench_overlap_rule_ratio2_percent,74.94
orr_130,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_130,bench_overlap_rule_ratio3_percent,99.02
orr_130,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_130,bench_overlap_rule_ratio4_percent,100
orr_130,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_130,bench_overlap_rule_ratio5_percent,100
orr_130,bench_overlap_too_soon,0
orr_130,bench_resolve_cycles,3082
orr_130,bench_workload_a_delivered,14
orr_130,bench_workload_a_detected,25
orr_130,bench_workload_a_sent,40
orr_130,bench_workload_b_delivered,3
orr_130,bench_workload_b_detected_as_b,4
orr_130,bench_workload_b_sent,32
orr_130,bench_workload_data_windows,0
orr_130,bench_workload_no_buffer,0
orr_130,bench_workload_too_soon,0
orr_130,cell_area_um2,539987
orr_130,core_area_um2,2.47608e+06
orr_130,die_area_um2,2.81392e+06
orr_130,excepted_endpoints,1252
orr_130,exceptions,14
orr_130,hold_slack_ns,0.08017
orr_130,max_delays_ns,97.69
orr_130,period_ns,7.69
orr_130,power_mw,13.8226
orr_130,setup_slack_ns,0.267353
orr_130,synth_cells,23598
orr_130,timed_endpoints,23579
orr_130,wire_length_um,1.74755e+06
orr_compact,bench_data_patterns_a_delivered,14
orr_compact,bench_data_patterns_a_detected,16
orr_compact,bench_data_patterns_a_sent,16
orr_compact,bench_data_patterns_b_delivered,0
orr_compact,bench_data_patterns_b_detected_as_b,0
orr_compact,bench_data_patterns_b_sent,0
orr_compact,bench_data_patterns_data_windows,0
orr_compact,bench_data_patterns_no_buffer,0
orr_compact,bench_data_patterns_too_soon,0
orr_compact,bench_dense_a_delivered,1
orr_compact,bench_dense_a_detected,21
orr_compact,bench_dense_a_sent,37
orr_compact,bench_dense_b_delivered,1
orr_compact,bench_dense_b_detected_as_b,1
orr_compact,bench_dense_b_sent,1
orr_compact,bench_dense_data_windows,0
orr_compact,bench_dense_no_buffer,12
orr_compact,bench_dense_too_soon,4
orr_compact,bench_latency_cycles,4187
orr_compact,bench_overlap_a_delivered,12
orr_compact,bench_overlap_a_detected,18
orr_compact,bench_overlap_a_sent,31
orr_compact,bench_overlap_b_delivered,14
orr_compact,bench_overlap_b_detected_as_b,14
orr_compact,bench_overlap_b_sent,31
orr_compact,bench_overlap_data_windows,0
orr_compact,bench_overlap_no_buffer,0
orr_compact,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_compact,bench_overlap_rule_ratio1_percent,16.11
orr_compact,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_compact,bench_overlap_rule_ratio2_percent,74.94
orr_compact,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_compact,bench_overlap_rule_ratio3_percent,99.02
orr_compact,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_compact,bench_overlap_rule_ratio4_percent,100
orr_compact,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_compact,bench_overlap_rule_ratio5_percent,100
orr_compact,bench_overlap_too_soon,0
orr_compact,bench_resolve_cycles,3082
orr_compact,bench_workload_a_delivered,14
orr_compact,bench_workload_a_detected,25
orr_compact,bench_workload_a_sent,40
orr_compact,bench_workload_b_delivered,3
orr_compact,bench_workload_b_detected_as_b,4
orr_compact,bench_workload_b_sent,32
orr_compact,bench_workload_data_windows,0
orr_compact,bench_workload_no_buffer,0
orr_compact,bench_workload_too_soon,0
orr_compact,cell_area_um2,536658
orr_compact,core_area_um2,1.73869e+06
orr_compact,die_area_um2,2.2962e+06
orr_compact,excepted_endpoints,1252
orr_compact,exceptions,14
orr_compact,hold_slack_ns,0.082275
orr_compact,max_delays_ns,98.7
orr_compact,period_ns,8.7
orr_compact,power_mw,12.2568
orr_compact,setup_slack_ns,1.30452
orr_compact,synth_cells,23598
orr_compact,timed_endpoints,23555
orr_compact,wire_length_um,1.79221e+06
orr_compact_130,bench_data_patterns_a_delivered,14
orr_compact_130,bench_data_patterns_a_detected,16
orr_compact_130,bench_data_patterns_a_sent,16
orr_compact_130,bench_data_patterns_b_delivered,0
orr_compact_130,bench_data_patterns_b_detected_as_b,0
orr_compact_130,bench_data_patterns_b_sent,0
orr_compact_130,bench_data_patterns_data_windows,0
orr_compact_130,bench_data_patterns_no_buffer,0
orr_compact_130,bench_data_patterns_too_soon,0
orr_compact_130,bench_dense_a_delivered,1
orr_compact_130,bench_dense_a_detected,21
orr_compact_130,bench_dense_a_sent,37
orr_compact_130,bench_dense_b_delivered,1
orr_compact_130,bench_dense_b_detected_as_b,1
orr_compact_130,bench_dense_b_sent,1
orr_compact_130,bench_dense_data_windows,0
orr_compact_130,bench_dense_no_buffer,12
orr_compact_130,bench_dense_too_soon,4
orr_compact_130,bench_latency_cycles,4187
orr_compact_130,bench_overlap_a_delivered,12
orr_compact_130,bench_overlap_a_detected,18
orr_compact_130,bench_overlap_a_sent,31
orr_compact_130,bench_overlap_b_delivered,14
orr_compact_130,bench_overlap_b_detected_as_b,14
orr_compact_130,bench_overlap_b_sent,31
orr_compact_130,bench_overlap_data_windows,0
orr_compact_130,bench_overlap_no_buffer,0
orr_compact_130,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_compact_130,bench_overlap_rule_ratio1_percent,16.11
orr_compact_130,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_compact_130,bench_overlap_rule_ratio2_percent,74.94
orr_compact_130,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_compact_130,bench_overlap_rule_ratio3_percent,99.02
orr_compact_130,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_compact_130,bench_overlap_rule_ratio4_percent,100
orr_compact_130,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_compact_130,bench_overlap_rule_ratio5_percent,100
orr_compact_130,bench_overlap_too_soon,0
orr_compact_130,bench_resolve_cycles,3082
orr_compact_130,bench_workload_a_delivered,14
orr_compact_130,bench_workload_a_detected,25
orr_compact_130,bench_workload_a_sent,40
orr_compact_130,bench_workload_b_delivered,3
orr_compact_130,bench_workload_b_detected_as_b,4
orr_compact_130,bench_workload_b_sent,32
orr_compact_130,bench_workload_data_windows,0
orr_compact_130,bench_workload_no_buffer,0
orr_compact_130,bench_workload_too_soon,0
orr_compact_130,cell_area_um2,536658
orr_compact_130,core_area_um2,1.73869e+06
orr_compact_130,die_area_um2,2.2962e+06
orr_compact_130,excepted_endpoints,1252
orr_compact_130,exceptions,14
orr_compact_130,hold_slack_ns,0.082275
orr_compact_130,max_delays_ns,97.69
orr_compact_130,period_ns,7.69
orr_compact_130,power_mw,13.8263
orr_compact_130,setup_slack_ns,0.294516
orr_compact_130,synth_cells,23598
orr_compact_130,timed_endpoints,23555
orr_compact_130,wire_length_um,1.79221e+06
orr_compact_eco,bench_data_patterns_a_delivered,14
orr_compact_eco,bench_data_patterns_a_detected,16
orr_compact_eco,bench_data_patterns_a_sent,16
orr_compact_eco,bench_data_patterns_b_delivered,0
orr_compact_eco,bench_data_patterns_b_detected_as_b,0
orr_compact_eco,bench_data_patterns_b_sent,0
orr_compact_eco,bench_data_patterns_data_windows,0
orr_compact_eco,bench_data_patterns_no_buffer,0
orr_compact_eco,bench_data_patterns_too_soon,0
orr_compact_eco,bench_dense_a_delivered,1
orr_compact_eco,bench_dense_a_detected,21
orr_compact_eco,bench_dense_a_sent,37
orr_compact_eco,bench_dense_b_delivered,1
orr_compact_eco,bench_dense_b_detected_as_b,1
orr_compact_eco,bench_dense_b_sent,1
orr_compact_eco,bench_dense_data_windows,0
orr_compact_eco,bench_dense_no_buffer,12
orr_compact_eco,bench_dense_too_soon,4
orr_compact_eco,bench_latency_cycles,4187
orr_compact_eco,bench_overlap_a_delivered,12
orr_compact_eco,bench_overlap_a_detected,18
orr_compact_eco,bench_overlap_a_sent,31
orr_compact_eco,bench_overlap_b_delivered,14
orr_compact_eco,bench_overlap_b_detected_as_b,14
orr_compact_eco,bench_overlap_b_sent,31
orr_compact_eco,bench_overlap_data_windows,0
orr_compact_eco,bench_overlap_no_buffer,0
orr_compact_eco,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_compact_eco,bench_overlap_rule_ratio1_percent,16.11
orr_compact_eco,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_compact_eco,bench_overlap_rule_ratio2_percent,74.94
orr_compact_eco,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_compact_eco,bench_overlap_rule_ratio3_percent,99.02
orr_compact_eco,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_compact_eco,bench_overlap_rule_ratio4_percent,100
orr_compact_eco,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_compact_eco,bench_overlap_rule_ratio5_percent,100
orr_compact_eco,bench_overlap_too_soon,0
orr_compact_eco,bench_resolve_cycles,3082
orr_compact_eco,bench_workload_a_delivered,14
orr_compact_eco,bench_workload_a_detected,25
orr_compact_eco,bench_workload_a_sent,40
orr_compact_eco,bench_workload_b_delivered,3
orr_compact_eco,bench_workload_b_detected_as_b,4
orr_compact_eco,bench_workload_b_sent,32
orr_compact_eco,bench_workload_data_windows,0
orr_compact_eco,bench_workload_no_buffer,0
orr_compact_eco,bench_workload_too_soon,0
orr_compact_eco,cell_area_um2,536658
orr_compact_eco,cells_moved_or_resized,0
orr_compact_eco,core_area_um2,1.73869e+06
orr_compact_eco,die_area_um2,2.2962e+06
orr_compact_eco,excepted_endpoints,1252
orr_compact_eco,exceptions,14
orr_compact_eco,hold_slack_ns,0.082275
orr_compact_eco,max_delays_ns,98.7
orr_compact_eco,period_ns,8.7
orr_compact_eco,power_mw,12.2732
orr_compact_eco,setup_slack_ns,1.30391
orr_compact_eco,synth_cells,23949
orr_compact_eco,timed_endpoints,23567
orr_compact_eco,wire_length_um,1.80393e+06
orr_compact_eco_130,bench_data_patterns_a_delivered,14
orr_compact_eco_130,bench_data_patterns_a_detected,16
orr_compact_eco_130,bench_data_patterns_a_sent,16
orr_compact_eco_130,bench_data_patterns_b_delivered,0
orr_compact_eco_130,bench_data_patterns_b_detected_as_b,0
orr_compact_eco_130,bench_data_patterns_b_sent,0
orr_compact_eco_130,bench_data_patterns_data_windows,0
orr_compact_eco_130,bench_data_patterns_no_buffer,0
orr_compact_eco_130,bench_data_patterns_too_soon,0
orr_compact_eco_130,bench_dense_a_delivered,1
orr_compact_eco_130,bench_dense_a_detected,21
orr_compact_eco_130,bench_dense_a_sent,37
orr_compact_eco_130,bench_dense_b_delivered,1
orr_compact_eco_130,bench_dense_b_detected_as_b,1
orr_compact_eco_130,bench_dense_b_sent,1
orr_compact_eco_130,bench_dense_data_windows,0
orr_compact_eco_130,bench_dense_no_buffer,12
orr_compact_eco_130,bench_dense_too_soon,4
orr_compact_eco_130,bench_latency_cycles,4187
orr_compact_eco_130,bench_overlap_a_delivered,12
orr_compact_eco_130,bench_overlap_a_detected,18
orr_compact_eco_130,bench_overlap_a_sent,31
orr_compact_eco_130,bench_overlap_b_delivered,14
orr_compact_eco_130,bench_overlap_b_detected_as_b,14
orr_compact_eco_130,bench_overlap_b_sent,31
orr_compact_eco_130,bench_overlap_data_windows,0
orr_compact_eco_130,bench_overlap_no_buffer,0
orr_compact_eco_130,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_compact_eco_130,bench_overlap_rule_ratio1_percent,16.11
orr_compact_eco_130,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_compact_eco_130,bench_overlap_rule_ratio2_percent,74.94
orr_compact_eco_130,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_compact_eco_130,bench_overlap_rule_ratio3_percent,99.02
orr_compact_eco_130,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_compact_eco_130,bench_overlap_rule_ratio4_percent,100
orr_compact_eco_130,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_compact_eco_130,bench_overlap_rule_ratio5_percent,100
orr_compact_eco_130,bench_overlap_too_soon,0
orr_compact_eco_130,bench_resolve_cycles,3082
orr_compact_eco_130,bench_workload_a_delivered,14
orr_compact_eco_130,bench_workload_a_detected,25
orr_compact_eco_130,bench_workload_a_sent,40
orr_compact_eco_130,bench_workload_b_delivered,3
orr_compact_eco_130,bench_workload_b_detected_as_b,4
orr_compact_eco_130,bench_workload_b_sent,32
orr_compact_eco_130,bench_workload_data_windows,0
orr_compact_eco_130,bench_workload_no_buffer,0
orr_compact_eco_130,bench_workload_too_soon,0
orr_compact_eco_130,cell_area_um2,536658
orr_compact_eco_130,cells_moved_or_resized,0
orr_compact_eco_130,core_area_um2,1.73869e+06
orr_compact_eco_130,die_area_um2,2.2962e+06
orr_compact_eco_130,excepted_endpoints,1252
orr_compact_eco_130,exceptions,14
orr_compact_eco_130,hold_slack_ns,0.082275
orr_compact_eco_130,max_delays_ns,97.69
orr_compact_eco_130,period_ns,7.69
orr_compact_eco_130,power_mw,13.8449
orr_compact_eco_130,setup_slack_ns,0.293914
orr_compact_eco_130,synth_cells,23949
orr_compact_eco_130,timed_endpoints,23567
orr_compact_eco_130,wire_length_um,1.80393e+06
orr_eco,bench_data_patterns_a_delivered,14
orr_eco,bench_data_patterns_a_detected,16
orr_eco,bench_data_patterns_a_sent,16
orr_eco,bench_data_patterns_b_delivered,0
orr_eco,bench_data_patterns_b_detected_as_b,0
orr_eco,bench_data_patterns_b_sent,0
orr_eco,bench_data_patterns_data_windows,0
orr_eco,bench_data_patterns_no_buffer,0
orr_eco,bench_data_patterns_too_soon,0
orr_eco,bench_dense_a_delivered,1
orr_eco,bench_dense_a_detected,21
orr_eco,bench_dense_a_sent,37
orr_eco,bench_dense_b_delivered,1
orr_eco,bench_dense_b_detected_as_b,1
orr_eco,bench_dense_b_sent,1
orr_eco,bench_dense_data_windows,0
orr_eco,bench_dense_no_buffer,12
orr_eco,bench_dense_too_soon,4
orr_eco,bench_latency_cycles,4187
orr_eco,bench_overlap_a_delivered,12
orr_eco,bench_overlap_a_detected,18
orr_eco,bench_overlap_a_sent,31
orr_eco,bench_overlap_b_delivered,14
orr_eco,bench_overlap_b_detected_as_b,14
orr_eco,bench_overlap_b_sent,31
orr_eco,bench_overlap_data_windows,0
orr_eco,bench_overlap_no_buffer,0
orr_eco,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_eco,bench_overlap_rule_ratio1_percent,16.11
orr_eco,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_eco,bench_overlap_rule_ratio2_percent,74.94
orr_eco,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_eco,bench_overlap_rule_ratio3_percent,99.02
orr_eco,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_eco,bench_overlap_rule_ratio4_percent,100
orr_eco,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_eco,bench_overlap_rule_ratio5_percent,100
orr_eco,bench_overlap_too_soon,0
orr_eco,bench_resolve_cycles,3082
orr_eco,bench_workload_a_delivered,14
orr_eco,bench_workload_a_detected,25
orr_eco,bench_workload_a_sent,40
orr_eco,bench_workload_b_delivered,3
orr_eco,bench_workload_b_detected_as_b,4
orr_eco,bench_workload_b_sent,32
orr_eco,bench_workload_data_windows,0
orr_eco,bench_workload_no_buffer,0
orr_eco,bench_workload_too_soon,0
orr_eco,cell_area_um2,539987
orr_eco,cells_moved_or_resized,0
orr_eco,core_area_um2,2.47608e+06
orr_eco,die_area_um2,2.81392e+06
orr_eco,excepted_endpoints,1252
orr_eco,exceptions,14
orr_eco,hold_slack_ns,0.080064
orr_eco,max_delays_ns,98.7
orr_eco,period_ns,8.7
orr_eco,power_mw,12.2717
orr_eco,setup_slack_ns,1.27654
orr_eco,synth_cells,23949
orr_eco,timed_endpoints,23591
orr_eco,wire_length_um,1.76074e+06
orr_eco_130,bench_data_patterns_a_delivered,14
orr_eco_130,bench_data_patterns_a_detected,16
orr_eco_130,bench_data_patterns_a_sent,16
orr_eco_130,bench_data_patterns_b_delivered,0
orr_eco_130,bench_data_patterns_b_detected_as_b,0
orr_eco_130,bench_data_patterns_b_sent,0
orr_eco_130,bench_data_patterns_data_windows,0
orr_eco_130,bench_data_patterns_no_buffer,0
orr_eco_130,bench_data_patterns_too_soon,0
orr_eco_130,bench_dense_a_delivered,1
orr_eco_130,bench_dense_a_detected,21
orr_eco_130,bench_dense_a_sent,37
orr_eco_130,bench_dense_b_delivered,1
orr_eco_130,bench_dense_b_detected_as_b,1
orr_eco_130,bench_dense_b_sent,1
orr_eco_130,bench_dense_data_windows,0
orr_eco_130,bench_dense_no_buffer,12
orr_eco_130,bench_dense_too_soon,4
orr_eco_130,bench_latency_cycles,4187
orr_eco_130,bench_overlap_a_delivered,12
orr_eco_130,bench_overlap_a_detected,18
orr_eco_130,bench_overlap_a_sent,31
orr_eco_130,bench_overlap_b_delivered,14
orr_eco_130,bench_overlap_b_detected_as_b,14
orr_eco_130,bench_overlap_b_sent,31
orr_eco_130,bench_overlap_data_windows,0
orr_eco_130,bench_overlap_no_buffer,0
orr_eco_130,bench_overlap_rule_ratio1_first_sample_percent,12.35
orr_eco_130,bench_overlap_rule_ratio1_percent,16.11
orr_eco_130,bench_overlap_rule_ratio2_first_sample_percent,70.13
orr_eco_130,bench_overlap_rule_ratio2_percent,74.94
orr_eco_130,bench_overlap_rule_ratio3_first_sample_percent,92.47
orr_eco_130,bench_overlap_rule_ratio3_percent,99.02
orr_eco_130,bench_overlap_rule_ratio4_first_sample_percent,93.44
orr_eco_130,bench_overlap_rule_ratio4_percent,100
orr_eco_130,bench_overlap_rule_ratio5_first_sample_percent,93.44
orr_eco_130,bench_overlap_rule_ratio5_percent,100
orr_eco_130,bench_overlap_too_soon,0
orr_eco_130,bench_resolve_cycles,3082
orr_eco_130,bench_workload_a_delivered,14
orr_eco_130,bench_workload_a_detected,25
orr_eco_130,bench_workload_a_sent,40
orr_eco_130,bench_workload_b_delivered,3
orr_eco_130,bench_workload_b_detected_as_b,4
orr_eco_130,bench_workload_b_sent,32
orr_eco_130,bench_workload_data_windows,0
orr_eco_130,bench_workload_no_buffer,0
orr_eco_130,bench_workload_too_soon,0
orr_eco_130,cell_area_um2,539987
orr_eco_130,cells_moved_or_resized,0
orr_eco_130,core_area_um2,2.47608e+06
orr_eco_130,die_area_um2,2.81392e+06
orr_eco_130,excepted_endpoints,1252
orr_eco_130,exceptions,14
orr_eco_130,hold_slack_ns,0.080064
orr_eco_130,max_delays_ns,97.69
orr_eco_130,period_ns,7.69
orr_eco_130,power_mw,13.8414
orr_eco_130,setup_slack_ns,0.26654
orr_eco_130,synth_cells,23949
orr_eco_130,timed_endpoints,23591
orr_eco_130,wire_length_um,1.76074e+06
