name,figure,value
dds_line,bench_idle_end_ns,124391
dds_line,bench_idle_start_ns,121541
dds_line,bench_latency_cycles,21
dds_line,bench_latency_spread_cycles,0
dds_line,bench_load_end_ns,130301
dds_line,bench_load_start_ns,127046
dds_line,bench_request_interval_cycles,2
dds_line,cell_area_um2,726591
dds_line,core_area_um2,1.73688e+06
dds_line,die_area_um2,1.77779e+06
dds_line,excepted_endpoints,284
dds_line,exceptions,10
dds_line,hold_slack_ns,0.046281
dds_line,latency_run_to_run_cycles,0
dds_line,max_delays_ns,7.5
dds_line,period_ns,7.5
dds_line,power_mw,78.9497
dds_line,power_release_1_2_mw,78.9497
dds_line,setup_slack_ns,0.208635
dds_line,synth_cells,45388
dds_line,timed_endpoints,28919
dds_line,wire_length_um,1.90297e+06
eco_drill_gates,bench_idle_end_ns,124391
eco_drill_gates,bench_idle_start_ns,121541
eco_drill_gates,bench_latency_cycles,21
eco_drill_gates,bench_latency_spread_cycles,0
eco_drill_gates,bench_load_end_ns,130301
eco_drill_gates,bench_load_start_ns,127046
eco_drill_gates,bench_request_interval_cycles,2
eco_drill_gates,cell_area_um2,721768
eco_drill_gates,core_area_um2,1.73688e+06
eco_drill_gates,die_area_um2,1.77779e+06
eco_drill_gates,excepted_endpoints,284
eco_drill_gates,exceptions,10
eco_drill_gates,hold_slack_ns,0.055105
eco_drill_gates,latency_run_to_run_cycles,0
eco_drill_gates,max_delays_ns,7.5
eco_drill_gates,period_ns,7.5
eco_drill_gates,power_mw,78.8882
eco_drill_gates,power_release_1_2_mw,78.8882
eco_drill_gates,setup_slack_ns,0.254671
eco_drill_gates,synth_cells,45481
eco_drill_gates,timed_endpoints,28905
eco_drill_gates,wire_length_um,1.89001e+06
eco_drill_state,bench_idle_end_ns,124391
eco_drill_state,bench_idle_start_ns,121541
eco_drill_state,bench_latency_cycles,21
eco_drill_state,bench_latency_spread_cycles,0
eco_drill_state,bench_load_end_ns,130301
eco_drill_state,bench_load_start_ns,127046
eco_drill_state,bench_request_interval_cycles,2
eco_drill_state,cell_area_um2,721768
eco_drill_state,core_area_um2,1.73688e+06
eco_drill_state,die_area_um2,1.77779e+06
eco_drill_state,excepted_endpoints,284
eco_drill_state,exceptions,10
eco_drill_state,hold_slack_ns,0.055105
eco_drill_state,latency_run_to_run_cycles,0
eco_drill_state,max_delays_ns,7.5
eco_drill_state,period_ns,7.5
eco_drill_state,power_mw,78.9524
eco_drill_state,power_release_1_2_mw,78.9524
eco_drill_state,setup_slack_ns,0.254671
eco_drill_state,synth_cells,45551
eco_drill_state,timed_endpoints,28914
eco_drill_state,wire_length_um,1.89004e+06
