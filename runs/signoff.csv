name,figure,value
kinghorn_rte,bench_ack_rtx_cycles,10
kinghorn_rte,bench_idle_end_ns,34456
kinghorn_rte,bench_idle_start_ns,856
kinghorn_rte,bench_line_rate_permille,1000
kinghorn_rte,bench_timer_late_us,0
kinghorn_rte,bench_workload_end_ns,79552
kinghorn_rte,bench_workload_start_ns,7307
kinghorn_rte,cell_area_um2,3257.49
kinghorn_rte,core_area_um2,38241.3
kinghorn_rte,die_area_um2,39984.6
kinghorn_rte,excepted_endpoints,3056
kinghorn_rte,exceptions,16
kinghorn_rte,hold_slack_ns,0.004809
kinghorn_rte,max_delays_ns,1.12
kinghorn_rte,period_ns,1.12
kinghorn_rte,power_mw,58.7852
kinghorn_rte,setup_slack_ns,0.087917
kinghorn_rte,synth_cells,18432
kinghorn_rte,timed_endpoints,22306
kinghorn_rte,wire_length_um,308830
kinghorn_rte_1ghz,bench_ack_rtx_cycles,10
kinghorn_rte_1ghz,bench_idle_end_ns,30779
kinghorn_rte_1ghz,bench_idle_start_ns,779
kinghorn_rte_1ghz,bench_line_rate_permille,1000
kinghorn_rte_1ghz,bench_timer_late_us,1
kinghorn_rte_1ghz,bench_workload_end_ns,71043
kinghorn_rte_1ghz,bench_workload_start_ns,6539
kinghorn_rte_1ghz,cell_area_um2,3346.23
kinghorn_rte_1ghz,core_area_um2,38241.3
kinghorn_rte_1ghz,die_area_um2,39984.6
kinghorn_rte_1ghz,excepted_endpoints,3112
kinghorn_rte_1ghz,exceptions,16
kinghorn_rte_1ghz,hold_slack_ns,0.007104
kinghorn_rte_1ghz,max_delays_ns,1
kinghorn_rte_1ghz,period_ns,1
kinghorn_rte_1ghz,power_mw,60.8761
kinghorn_rte_1ghz,setup_slack_ns,0.009275
kinghorn_rte_1ghz,synth_cells,19246
kinghorn_rte_1ghz,timed_endpoints,22306
kinghorn_rte_1ghz,wire_length_um,330323
kinghorn_rte_1ghz_eco2,bench_ack_rtx_cycles,10
kinghorn_rte_1ghz_eco2,bench_idle_end_ns,30800
kinghorn_rte_1ghz_eco2,bench_idle_start_ns,800
kinghorn_rte_1ghz_eco2,bench_line_rate_permille,1000
kinghorn_rte_1ghz_eco2,bench_timer_late_us,0
kinghorn_rte_1ghz_eco2,bench_workload_end_ns,71064
kinghorn_rte_1ghz_eco2,bench_workload_start_ns,6560
kinghorn_rte_1ghz_eco2,cell_area_um2,3361.75
kinghorn_rte_1ghz_eco2,core_area_um2,38241.3
kinghorn_rte_1ghz_eco2,die_area_um2,39984.6
kinghorn_rte_1ghz_eco2,excepted_endpoints,3112
kinghorn_rte_1ghz_eco2,exceptions,16
kinghorn_rte_1ghz_eco2,hold_slack_ns,0.007126
kinghorn_rte_1ghz_eco2,max_delays_ns,1
kinghorn_rte_1ghz_eco2,period_ns,1
kinghorn_rte_1ghz_eco2,power_mw,60.6346
kinghorn_rte_1ghz_eco2,setup_slack_ns,0.009273
kinghorn_rte_1ghz_eco2,synth_cells,19527
kinghorn_rte_1ghz_eco2,timed_endpoints,22306
kinghorn_rte_1ghz_eco2,wire_length_um,331868
kinghorn_rte_b6,bench_ack_rtx_cycles,10
kinghorn_rte_b6,bench_catch_up_lag_us,11
kinghorn_rte_b6,bench_full_bucket_lag_us,5
kinghorn_rte_b6,bench_id_order_lag_us,10
kinghorn_rte_b6,bench_idle_end_ns,34601
kinghorn_rte_b6,bench_idle_start_ns,1001
kinghorn_rte_b6,bench_line_rate_permille,1000
kinghorn_rte_b6,bench_one_bank_lag_us,20
kinghorn_rte_b6,bench_timer_late_us,0
kinghorn_rte_b6,bench_workload_end_ns,60296
kinghorn_rte_b6,bench_workload_start_ns,6114
kinghorn_rte_b6,cell_area_um2,3338.08
kinghorn_rte_b6,core_area_um2,30181.7
kinghorn_rte_b6,die_area_um2,31732.5
kinghorn_rte_b6,excepted_endpoints,3184
kinghorn_rte_b6,exceptions,16
kinghorn_rte_b6,hold_slack_ns,0.0081
kinghorn_rte_b6,max_delays_ns,1.12
kinghorn_rte_b6,period_ns,1.12
kinghorn_rte_b6,power_mw,41.0652
kinghorn_rte_b6,setup_slack_ns,0.038541
kinghorn_rte_b6,synth_cells,18534
kinghorn_rte_b6,timed_endpoints,21476
kinghorn_rte_b6,wire_length_um,275310
kinghorn_rte_eco1,bench_ack_rtx_cycles,10
kinghorn_rte_eco1,bench_idle_end_ns,34456
kinghorn_rte_eco1,bench_idle_start_ns,856
kinghorn_rte_eco1,bench_line_rate_permille,1000
kinghorn_rte_eco1,bench_timer_late_us,0
kinghorn_rte_eco1,bench_workload_end_ns,79552
kinghorn_rte_eco1,bench_workload_start_ns,7307
kinghorn_rte_eco1,cell_area_um2,3273.9
kinghorn_rte_eco1,core_area_um2,38241.3
kinghorn_rte_eco1,die_area_um2,39984.6
kinghorn_rte_eco1,excepted_endpoints,3112
kinghorn_rte_eco1,exceptions,16
kinghorn_rte_eco1,hold_slack_ns,0.004463
kinghorn_rte_eco1,max_delays_ns,1.12
kinghorn_rte_eco1,period_ns,1.12
kinghorn_rte_eco1,power_mw,58.7856
kinghorn_rte_eco1,setup_slack_ns,0.076351
kinghorn_rte_eco1,synth_cells,18670
kinghorn_rte_eco1,timed_endpoints,22306
kinghorn_rte_eco1,wire_length_um,309540
