name,figure,value
srq_pf,bench_consume_latency_cycles,6
srq_pf,bench_cycles,38402
srq_pf,bench_distinct_wqe_per_cycle,4
srq_pf,bench_peak_end_ns,33011.9
srq_pf,bench_peak_start_ns,28012.9
srq_pf,bench_refill_wqe_per_cycle,2
srq_pf,bench_spread_wqe_per_cycle,2.733
srq_pf,cell_area_um2,4354.61
srq_pf,core_area_um2,28387.3
srq_pf,die_area_um2,28774.8
srq_pf,excepted_endpoints,0
srq_pf,exceptions,4
srq_pf,hold_slack_ns,-0.000693
srq_pf,period_ns,1.25
srq_pf,power_mw,26.8154
srq_pf,setup_slack_ns,-0.006918
srq_pf,synth_cells,24854
srq_pf,timed_endpoints,31904
srq_pf,wire_length_um,374644
