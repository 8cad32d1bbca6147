name,figure,value
orne_vmu,bench_cycles,3532
orne_vmu,bench_fast_stride_rate,4000
orne_vmu,bench_first_element_cycles,10
orne_vmu,bench_slow_stride_rate,1000
orne_vmu,bench_workload_end_ns,4540
orne_vmu,bench_workload_start_ns,616
orne_vmu,cell_area_um2,8788.46
orne_vmu,core_area_um2,25903.3
orne_vmu,die_area_um2,26609.2
orne_vmu,excepted_endpoints,934
orne_vmu,exceptions,17
orne_vmu,hold_slack_ns,0.005127
orne_vmu,max_delays_ns,1.378
orne_vmu,period_ns,1.111
orne_vmu,power_mw,55.092
orne_vmu,setup_slack_ns,0.151441
orne_vmu,synth_cells,34033
orne_vmu,timed_endpoints,67160
orne_vmu,wire_length_um,348844
orne_vmu_1ghz,bench_cycles,3541
orne_vmu_1ghz,bench_fast_stride_rate,4000
orne_vmu_1ghz,bench_first_element_cycles,10
orne_vmu_1ghz,bench_slow_stride_rate,1000
orne_vmu_1ghz,bench_workload_end_ns,4105
orne_vmu_1ghz,bench_workload_start_ns,564
orne_vmu_1ghz,cell_area_um2,8877.5
orne_vmu_1ghz,core_area_um2,25903.3
orne_vmu_1ghz,die_area_um2,26609.2
orne_vmu_1ghz,excepted_endpoints,938
orne_vmu_1ghz,exceptions,17
orne_vmu_1ghz,hold_slack_ns,0.006085
orne_vmu_1ghz,max_delays_ns,1.267
orne_vmu_1ghz,period_ns,1
orne_vmu_1ghz,power_mw,60.7277
orne_vmu_1ghz,setup_slack_ns,0.044409
orne_vmu_1ghz,synth_cells,34042
orne_vmu_1ghz,timed_endpoints,67164
orne_vmu_1ghz,wire_length_um,353050
orne_vmu_r11,bench_cycles,3541
orne_vmu_r11,bench_fast_stride_rate,4000
orne_vmu_r11,bench_first_element_cycles,10
orne_vmu_r11,bench_slow_stride_rate,1000
orne_vmu_r11,bench_workload_end_ns,4552
orne_vmu_r11,bench_workload_start_ns,618
orne_vmu_r11,cell_area_um2,8790.41
orne_vmu_r11,core_area_um2,25903.3
orne_vmu_r11,die_area_um2,26609.2
orne_vmu_r11,excepted_endpoints,938
orne_vmu_r11,exceptions,17
orne_vmu_r11,hold_slack_ns,0.005128
orne_vmu_r11,max_delays_ns,1.378
orne_vmu_r11,period_ns,1.111
orne_vmu_r11,power_mw,54.5409
orne_vmu_r11,setup_slack_ns,0.152808
orne_vmu_r11,synth_cells,33992
orne_vmu_r11,timed_endpoints,67164
orne_vmu_r11,wire_length_um,349123
orne_vmu_r13,bench_cycles,3541
orne_vmu_r13,bench_fast_stride_rate,4000
orne_vmu_r13,bench_first_element_cycles,10
orne_vmu_r13,bench_slow_stride_rate,1000
orne_vmu_r13,bench_workload_end_ns,4552
orne_vmu_r13,bench_workload_start_ns,618
orne_vmu_r13,cell_area_um2,9247.79
orne_vmu_r13,core_area_um2,25903.3
orne_vmu_r13,die_area_um2,26609.2
orne_vmu_r13,excepted_endpoints,938
orne_vmu_r13,exceptions,17
orne_vmu_r13,hold_slack_ns,0.006098
orne_vmu_r13,max_delays_ns,1.378
orne_vmu_r13,period_ns,1.111
orne_vmu_r13,power_mw,55.0645
orne_vmu_r13,setup_slack_ns,0.142181
orne_vmu_r13,synth_cells,34199
orne_vmu_r13,timed_endpoints,67598
orne_vmu_r13,wire_length_um,359271
orne_vmu_r131,bench_cycles,3541
orne_vmu_r131,bench_fast_stride_rate,4000
orne_vmu_r131,bench_first_element_cycles,10
orne_vmu_r131,bench_slow_stride_rate,1000
orne_vmu_r131,bench_workload_end_ns,4552
orne_vmu_r131,bench_workload_start_ns,618
orne_vmu_r131,cell_area_um2,9247.79
orne_vmu_r131,core_area_um2,25903.3
orne_vmu_r131,die_area_um2,26609.2
orne_vmu_r131,excepted_endpoints,938
orne_vmu_r131,exceptions,17
orne_vmu_r131,hold_slack_ns,0.006098
orne_vmu_r131,max_delays_ns,1.378
orne_vmu_r131,period_ns,1.111
orne_vmu_r131,power_mw,55.0674
orne_vmu_r131,setup_slack_ns,0.142181
orne_vmu_r131,synth_cells,34047
orne_vmu_r131,timed_endpoints,67598
orne_vmu_r131,wire_length_um,360189
orne_vmu_r20,bench_cycles,3541
orne_vmu_r20,bench_fast_stride_rate,4000
orne_vmu_r20,bench_first_element_cycles,10
orne_vmu_r20,bench_short_load_rate,4000
orne_vmu_r20,bench_slow_stride_rate,1000
orne_vmu_r20,bench_workload_end_ns,4552
orne_vmu_r20,bench_workload_start_ns,618
orne_vmu_r20,cell_area_um2,9528.41
orne_vmu_r20,core_area_um2,26911.5
orne_vmu_r20,die_area_um2,27630.9
orne_vmu_r20,excepted_endpoints,938
orne_vmu_r20,exceptions,17
orne_vmu_r20,hold_slack_ns,0.010752
orne_vmu_r20,max_delays_ns,1.378
orne_vmu_r20,period_ns,1.111
orne_vmu_r20,power_mw,56.2354
orne_vmu_r20,setup_slack_ns,0.040864
orne_vmu_r20,synth_cells,36199
orne_vmu_r20,timed_endpoints,70220
orne_vmu_r20,wire_length_um,435682
orne_vmu_r21,bench_cycles,3541
orne_vmu_r21,bench_fast_stride_rate,4000
orne_vmu_r21,bench_first_element_cycles,10
orne_vmu_r21,bench_short_load_rate,4000
orne_vmu_r21,bench_slow_stride_rate,1000
orne_vmu_r21,bench_workload_end_ns,4552
orne_vmu_r21,bench_workload_start_ns,618
orne_vmu_r21,cell_area_um2,9410.3
orne_vmu_r21,core_area_um2,26911.5
orne_vmu_r21,die_area_um2,27630.9
orne_vmu_r21,excepted_endpoints,954
orne_vmu_r21,exceptions,17
orne_vmu_r21,hold_slack_ns,0.008337
orne_vmu_r21,max_delays_ns,1.378
orne_vmu_r21,period_ns,1.111
orne_vmu_r21,power_mw,51.9973
orne_vmu_r21,setup_slack_ns,0.168102
orne_vmu_r21,synth_cells,36370
orne_vmu_r21,timed_endpoints,70344
orne_vmu_r21,wire_length_um,396497
