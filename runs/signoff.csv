name,figure,value
pcg,bench_ar_transfers_while_fetch_waits,109
pcg,bench_axi_error_beats,19
pcg,bench_burst_first_latency_cycles,7
pcg,bench_burst_fourth_latency_cycles,12
pcg,bench_count_doorbells_in_ref_reset,94
pcg,bench_cycles,12869
pcg,bench_descriptors_per_kcycle,500
pcg,bench_every_queue_count_doorbells,256
pcg,bench_every_queue_timeout_doorbells,257
pcg,bench_full_set_iommu_requests,0
pcg,bench_index_reads_poll_interval_4,164
pcg,bench_index_reads_single_queue,77
pcg,bench_index_share_while_fetch_waits_percent,26
pcg,bench_iommu_requests,18
pcg,bench_lone_request_latency_cycles,7
pcg,bench_long_latency_bound_per_kcycle,426
pcg,bench_long_latency_descriptors_per_kcycle,392
pcg,bench_meet_attempts,16
pcg,bench_meet_count_cause,7
pcg,bench_meet_timeout_after_time_base_cycles,256
pcg,bench_misses_open_at_parking_limit,5
pcg,bench_misses_open_at_reset,1
pcg,bench_other_queues_descriptors_during_miss,189
pcg,bench_reads_open_at_reset,3
pcg,bench_single_fetch_bound_per_kcycle,160
pcg,bench_single_fetch_descriptors_per_kcycle,137
pcg,bench_stale_index_beats,25
pcg,bench_timeout_doorbells_after_ref_reset,13
pcg,bench_timeout_doorbells_in_ref_reset,4
pcg,bench_workload_iommu_requests_in_window,0
pcg,cell_area_um2,12388.7
pcg,core_area_um2,45026.4
pcg,die_area_um2,45972.9
pcg,excepted_endpoints,20
pcg,exceptions,10
pcg,hold_slack_ns,0.007407
pcg,max_delays_ns,0.943
pcg,period_ns,0.943
pcg,power_mw,99.8523
pcg,setup_slack_ns,0.043318
pcg,synth_cells,63003
pcg,timed_endpoints,76836
pcg,wire_length_um,724861
pcg_eco,bench_ar_transfers_while_fetch_waits,109
pcg_eco,bench_axi_error_beats,19
pcg_eco,bench_burst_first_latency_cycles,7
pcg_eco,bench_burst_fourth_latency_cycles,12
pcg_eco,bench_count_doorbells_in_ref_reset,94
pcg_eco,bench_cycles,12869
pcg_eco,bench_descriptors_per_kcycle,500
pcg_eco,bench_every_queue_count_doorbells,256
pcg_eco,bench_every_queue_timeout_doorbells,257
pcg_eco,bench_full_set_iommu_requests,0
pcg_eco,bench_index_reads_poll_interval_4,164
pcg_eco,bench_index_reads_single_queue,77
pcg_eco,bench_index_share_while_fetch_waits_percent,26
pcg_eco,bench_iommu_requests,18
pcg_eco,bench_lone_request_latency_cycles,7
pcg_eco,bench_long_latency_bound_per_kcycle,426
pcg_eco,bench_long_latency_cycles,15841
pcg_eco,bench_long_latency_descriptors_per_kcycle,392
pcg_eco,bench_long_latency_permission_fault_descriptors,1386
pcg_eco,bench_long_latency_permission_status_reads_judged,1
pcg_eco,bench_long_latency_permission_status_reads_open,0
pcg_eco,bench_meet_attempts,16
pcg_eco,bench_meet_count_cause,7
pcg_eco,bench_meet_timeout_after_time_base_cycles,256
pcg_eco,bench_misses_open_at_parking_limit,5
pcg_eco,bench_misses_open_at_reset,1
pcg_eco,bench_other_queues_descriptors_during_miss,189
pcg_eco,bench_permission_answer_to_offer_cycles,8
pcg_eco,bench_permission_clear_packet_cycles,5
pcg_eco,bench_permission_fault_descriptors,1210
pcg_eco,bench_permission_faults_in_traffic,356
pcg_eco,bench_permission_meet_attempts,18
pcg_eco,bench_permission_meet_flag_set,10
pcg_eco,bench_permission_meet_undecided,14
pcg_eco,bench_permission_status_reads_judged,1
pcg_eco,bench_permission_status_reads_open,0
pcg_eco,bench_reads_open_at_reset,3
pcg_eco,bench_single_cycles,10178
pcg_eco,bench_single_fetch_bound_per_kcycle,160
pcg_eco,bench_single_fetch_descriptors_per_kcycle,137
pcg_eco,bench_single_permission_fault_descriptors,314
pcg_eco,bench_single_permission_status_reads_judged,1
pcg_eco,bench_single_permission_status_reads_open,0
pcg_eco,bench_stale_index_beats,25
pcg_eco,bench_timeout_doorbells_after_ref_reset,13
pcg_eco,bench_timeout_doorbells_in_ref_reset,4
pcg_eco,bench_workload_iommu_requests_in_window,0
pcg_eco,cell_area_um2,12388.7
pcg_eco,core_area_um2,45026.4
pcg_eco,die_area_um2,45972.9
pcg_eco,excepted_endpoints,20
pcg_eco,exceptions,10
pcg_eco,hold_slack_ns,0.007425
pcg_eco,max_delays_ns,0.943
pcg_eco,period_ns,0.943
pcg_eco,power_mw,99.8619
pcg_eco,setup_slack_ns,0.017445
pcg_eco,synth_cells,63116
pcg_eco,timed_endpoints,76842
pcg_eco,wire_length_um,726193
