name,figure,value
gelada_tmu,bench_accept_interval_cycles,1
gelada_tmu,bench_hit_latency_cycles,13
gelada_tmu,bench_lookup_interval_cycles,2
gelada_tmu,bench_workload_window_end_ns,4567.5
gelada_tmu,bench_workload_window_start_ns,567.5
gelada_tmu,cell_area_um2,13349.4
gelada_tmu,core_area_um2,28784.9
gelada_tmu,die_area_um2,29537.9
gelada_tmu,hold_slack_ns,0.006846
gelada_tmu,period_ns,1
gelada_tmu,power_mw,68.2866
gelada_tmu,setup_slack_ns,0.005945
gelada_tmu,synth_cells,70430
gelada_tmu,wire_length_um,748112
