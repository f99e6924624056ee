name,figure,value
dds_line,bench_idle_end_ns,124391
dds_line,bench_idle_start_ns,121541
dds_line,bench_latency_cycles,21
dds_line,bench_latency_spread_cycles,0
dds_line,bench_load_end_ns,130301
dds_line,bench_load_start_ns,127046
dds_line,bench_request_interval_cycles,2
dds_line,cell_area_um2,724379
dds_line,core_area_um2,1.73688e+06
dds_line,die_area_um2,1.77779e+06
dds_line,excepted_endpoints,284
dds_line,exceptions,10
dds_line,hold_slack_ns,0.046116
dds_line,latency_run_to_run_cycles,0
dds_line,max_delays_ns,7.5
dds_line,period_ns,7.5
dds_line,power_mw,79.8664
dds_line,power_release_1_2_mw,79.8664
dds_line,setup_slack_ns,0.123418
dds_line,synth_cells,45303
dds_line,timed_endpoints,29200
dds_line,wire_length_um,1.89513e+06
eco_drill_gates,bench_idle_end_ns,124391
eco_drill_gates,bench_idle_start_ns,121541
eco_drill_gates,bench_latency_cycles,21
eco_drill_gates,bench_latency_spread_cycles,0
eco_drill_gates,bench_load_end_ns,130301
eco_drill_gates,bench_load_start_ns,127046
eco_drill_gates,bench_request_interval_cycles,2
eco_drill_gates,cell_area_um2,724379
eco_drill_gates,core_area_um2,1.73688e+06
eco_drill_gates,die_area_um2,1.77779e+06
eco_drill_gates,excepted_endpoints,284
eco_drill_gates,exceptions,10
eco_drill_gates,hold_slack_ns,0.046068
eco_drill_gates,latency_run_to_run_cycles,0
eco_drill_gates,max_delays_ns,7.5
eco_drill_gates,period_ns,7.5
eco_drill_gates,power_mw,79.8667
eco_drill_gates,power_release_1_2_mw,79.8667
eco_drill_gates,setup_slack_ns,0.123418
eco_drill_gates,synth_cells,45364
eco_drill_gates,timed_endpoints,29200
eco_drill_gates,wire_length_um,1.89574e+06
eco_drill_state,bench_idle_end_ns,124391
eco_drill_state,bench_idle_start_ns,121541
eco_drill_state,bench_latency_cycles,21
eco_drill_state,bench_latency_spread_cycles,0
eco_drill_state,bench_load_end_ns,130301
eco_drill_state,bench_load_start_ns,127046
eco_drill_state,bench_request_interval_cycles,2
eco_drill_state,cell_area_um2,724379
eco_drill_state,core_area_um2,1.73688e+06
eco_drill_state,die_area_um2,1.77779e+06
eco_drill_state,excepted_endpoints,284
eco_drill_state,exceptions,10
eco_drill_state,hold_slack_ns,0.046116
eco_drill_state,latency_run_to_run_cycles,0
eco_drill_state,max_delays_ns,7.5
eco_drill_state,period_ns,7.5
eco_drill_state,power_mw,80.0259
eco_drill_state,power_release_1_2_mw,80.0259
eco_drill_state,setup_slack_ns,0.123418
eco_drill_state,synth_cells,45490
eco_drill_state,timed_endpoints,29224
eco_drill_state,wire_length_um,1.89631e+06
