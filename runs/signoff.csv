name,figure,value
pcg,bench_ar_transfers_while_fetch_waits,109
pcg,bench_axi_error_beats,19
pcg,bench_boundary_page_ends,86
pcg,bench_boundary_page_ends_0fc0,64
pcg,bench_burst_first_latency_cycles,7
pcg,bench_burst_fourth_latency_cycles,12
pcg,bench_count_doorbells_in_ref_reset,94
pcg,bench_cycles,12869
pcg,bench_descriptors_per_kcycle,500
pcg,bench_every_queue_count_doorbells,256
pcg,bench_every_queue_timeout_doorbells,257
pcg,bench_fetch_boundary_cycles,9798
pcg,bench_full_set_iommu_requests,0
pcg,bench_index_reads_poll_interval_4,164
pcg,bench_index_reads_single_queue,77
pcg,bench_index_share_while_fetch_waits_percent,26
pcg,bench_iommu_requests,18
pcg,bench_latency_cycles,2686
pcg,bench_lone_request_latency_cycles,7
pcg,bench_long_latency_bound_per_kcycle,426
pcg,bench_long_latency_descriptors_per_kcycle,392
pcg,bench_meet_attempts,16
pcg,bench_meet_count_cause,7
pcg,bench_meet_timeout_after_time_base_cycles,256
pcg,bench_misses_open_at_parking_limit,5
pcg,bench_misses_open_at_reset,1
pcg,bench_other_queues_descriptors_during_miss,189
pcg,bench_packed_lower_half_starts,143
pcg,bench_packed_rings_cycles,5778
pcg,bench_packed_upper_half_starts,182
pcg,bench_poll_index_reads,766
pcg,bench_poll_interval_cycles,17176
pcg,bench_poll_longest_wait_cycles,4333
pcg,bench_reads_open_at_reset,3
pcg,bench_restart_cycles,4477
pcg,bench_single_fetch_bound_per_kcycle,160
pcg,bench_single_fetch_descriptors_per_kcycle,137
pcg,bench_stale_index_beats,25
pcg,bench_sweep_cycles,5388
pcg,bench_timeout_doorbells_after_ref_reset,13
pcg,bench_timeout_doorbells_in_ref_reset,4
pcg,bench_workload_iommu_requests_in_window,0
pcg,cell_area_um2,12507.1
pcg,core_area_um2,45026.4
pcg,die_area_um2,45972.9
pcg,excepted_endpoints,20
pcg,exceptions,10
pcg,hold_slack_ns,0.006999
pcg,max_delays_ns,0.943
pcg,period_ns,0.943
pcg,power_mw,100.206
pcg,setup_slack_ns,0.012098
pcg,synth_cells,63482
pcg,timed_endpoints,76864
pcg,wire_length_um,759262
pcg_eco,bench_ar_transfers_while_fetch_waits,109
pcg_eco,bench_axi_error_beats,19
pcg_eco,bench_boundary_page_ends,86
pcg_eco,bench_boundary_page_ends_0fc0,64
pcg_eco,bench_burst_first_latency_cycles,7
pcg_eco,bench_burst_fourth_latency_cycles,12
pcg_eco,bench_count_doorbells_in_ref_reset,94
pcg_eco,bench_cycles,12869
pcg_eco,bench_descriptors_per_kcycle,500
pcg_eco,bench_every_queue_count_doorbells,256
pcg_eco,bench_every_queue_timeout_doorbells,257
pcg_eco,bench_fetch_boundary_cycles,9798
pcg_eco,bench_fetch_boundary_permission_fault_descriptors,679
pcg_eco,bench_fetch_boundary_permission_status_reads_judged,1
pcg_eco,bench_fetch_boundary_permission_status_reads_open,0
pcg_eco,bench_full_set_iommu_requests,0
pcg_eco,bench_index_reads_poll_interval_4,164
pcg_eco,bench_index_reads_single_queue,77
pcg_eco,bench_index_share_while_fetch_waits_percent,26
pcg_eco,bench_iommu_requests,18
pcg_eco,bench_latency_cycles,2686
pcg_eco,bench_latency_permission_fault_descriptors,7
pcg_eco,bench_latency_permission_status_reads_judged,1
pcg_eco,bench_latency_permission_status_reads_open,0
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
pcg_eco,bench_packed_lower_half_starts,143
pcg_eco,bench_packed_rings_cycles,5778
pcg_eco,bench_packed_rings_permission_fault_descriptors,314
pcg_eco,bench_packed_rings_permission_status_reads_judged,1
pcg_eco,bench_packed_rings_permission_status_reads_open,0
pcg_eco,bench_packed_upper_half_starts,182
pcg_eco,bench_permission_answer_to_offer_cycles,8
pcg_eco,bench_permission_clear_packet_cycles,5
pcg_eco,bench_permission_fault_descriptors,1210
pcg_eco,bench_permission_faults_in_traffic,356
pcg_eco,bench_permission_meet_attempts,18
pcg_eco,bench_permission_meet_flag_set,10
pcg_eco,bench_permission_meet_undecided,14
pcg_eco,bench_permission_status_reads_judged,1
pcg_eco,bench_permission_status_reads_open,0
pcg_eco,bench_poll_index_reads,766
pcg_eco,bench_poll_interval_cycles,17176
pcg_eco,bench_poll_interval_permission_fault_descriptors,76
pcg_eco,bench_poll_interval_permission_status_reads_judged,1
pcg_eco,bench_poll_interval_permission_status_reads_open,0
pcg_eco,bench_poll_longest_wait_cycles,4333
pcg_eco,bench_reads_open_at_reset,3
pcg_eco,bench_restart_cycles,4477
pcg_eco,bench_restart_permission_fault_descriptors,417
pcg_eco,bench_restart_permission_status_reads_judged,1
pcg_eco,bench_restart_permission_status_reads_open,0
pcg_eco,bench_single_cycles,10178
pcg_eco,bench_single_fetch_bound_per_kcycle,160
pcg_eco,bench_single_fetch_descriptors_per_kcycle,137
pcg_eco,bench_single_permission_fault_descriptors,314
pcg_eco,bench_single_permission_status_reads_judged,1
pcg_eco,bench_single_permission_status_reads_open,0
pcg_eco,bench_stale_index_beats,25
pcg_eco,bench_sweep_cycles,5388
pcg_eco,bench_sweep_permission_fault_descriptors,343
pcg_eco,bench_sweep_permission_status_reads_judged,2
pcg_eco,bench_sweep_permission_status_reads_open,0
pcg_eco,bench_timeout_doorbells_after_ref_reset,13
pcg_eco,bench_timeout_doorbells_in_ref_reset,4
pcg_eco,bench_workload_iommu_requests_in_window,0
pcg_eco,cell_area_um2,12507.1
pcg_eco,core_area_um2,45026.4
pcg_eco,die_area_um2,45972.9
pcg_eco,excepted_endpoints,20
pcg_eco,exceptions,10
pcg_eco,hold_slack_ns,0.006994
pcg_eco,max_delays_ns,0.943
pcg_eco,period_ns,0.943
pcg_eco,power_mw,100.22
pcg_eco,setup_slack_ns,0.01229
pcg_eco,synth_cells,63394
pcg_eco,timed_endpoints,76870
pcg_eco,wire_length_um,760557
