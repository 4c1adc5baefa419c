name,figure,value
srq_pf,bench_consume_latency_cycles,6
srq_pf,bench_cycles,38374
srq_pf,bench_distinct_wqe_per_cycle,4
srq_pf,bench_peak_end_ns,33011.9
srq_pf,bench_peak_start_ns,28012.9
srq_pf,bench_refill_wqe_per_cycle,2
srq_pf,bench_spread_wqe_per_cycle,2.695
srq_pf,cell_area_um2,4403.01
srq_pf,core_area_um2,27355
srq_pf,die_area_um2,27737.9
srq_pf,excepted_endpoints,0
srq_pf,exceptions,4
srq_pf,hold_slack_ns,0.007453
srq_pf,period_ns,1.25
srq_pf,power_mw,26.1052
srq_pf,setup_slack_ns,0.009611
srq_pf,synth_cells,24919
srq_pf,timed_endpoints,32003
srq_pf,wire_length_um,380282
srq_top,bench_consume_latency_cycles,6
srq_top,bench_cycles,38374
srq_top,bench_distinct_wqe_per_cycle,4
srq_top,bench_peak_end_ns,33011.9
srq_top,bench_peak_start_ns,28012.9
srq_top,bench_refill_wqe_per_cycle,2
srq_top,bench_spread_wqe_per_cycle,2.695
srq_top,cell_area_um2,6053.15
srq_top,core_area_um2,44603.3
srq_top,die_area_um2,45070.1
srq_top,excepted_endpoints,9991
srq_top,exceptions,13
srq_top,hold_slack_ns,0.005004
srq_top,max_delays_ns,11.25
srq_top,period_ns,1.25
srq_top,power_mw,33.4618
srq_top,setup_slack_ns,0.013334
srq_top,synth_cells,42404
srq_top,timed_endpoints,40104
srq_top,wire_length_um,363525
