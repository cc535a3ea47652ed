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
