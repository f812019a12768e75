name,figure,value
ruhr_ime,bench_cycles_per_line,26.62
ruhr_ime,bench_read_latency_cycles,44
ruhr_ime,bench_round_units,1
ruhr_ime,cell_area_um2,9083.21
ruhr_ime,core_area_um2,26002.6
ruhr_ime,cycles_per_line_at_two_units,13.31
ruhr_ime,die_area_um2,27429.8
ruhr_ime,excepted_endpoints,8
ruhr_ime,exceptions,6
ruhr_ime,hold_slack_ns,0.00845
ruhr_ime,max_delays_ns,11.111
ruhr_ime,period_ns,1.111
ruhr_ime,power_mw,35.5071
ruhr_ime,read_latency_less_single_unit_allowance,24
ruhr_ime,setup_slack_ns,0.049776
ruhr_ime,synth_cells,46243
ruhr_ime,timed_endpoints,51771
ruhr_ime,wire_length_um,552786
ruhr_ime_1ghz,bench_cycles_per_line,26.62
ruhr_ime_1ghz,bench_read_latency_cycles,44
ruhr_ime_1ghz,bench_round_units,1
ruhr_ime_1ghz,cell_area_um2,9205.43
ruhr_ime_1ghz,core_area_um2,26002.6
ruhr_ime_1ghz,cycles_per_line_at_two_units,13.31
ruhr_ime_1ghz,die_area_um2,27429.8
ruhr_ime_1ghz,excepted_endpoints,8
ruhr_ime_1ghz,exceptions,6
ruhr_ime_1ghz,hold_slack_ns,0.010096
ruhr_ime_1ghz,max_delays_ns,11
ruhr_ime_1ghz,period_ns,1
ruhr_ime_1ghz,power_mw,38.717
ruhr_ime_1ghz,read_latency_less_single_unit_allowance,24
ruhr_ime_1ghz,setup_slack_ns,0.010496
ruhr_ime_1ghz,synth_cells,46456
ruhr_ime_1ghz,timed_endpoints,51799
ruhr_ime_1ghz,wire_length_um,543970
ruhr_ime_1ghz_host_read,bench_cycles_per_line,26.62
ruhr_ime_1ghz_host_read,bench_read_latency_cycles,44
ruhr_ime_1ghz_host_read,bench_round_units,1
ruhr_ime_1ghz_host_read,cell_area_um2,9206.02
ruhr_ime_1ghz_host_read,core_area_um2,26002.6
ruhr_ime_1ghz_host_read,cycles_per_line_at_two_units,13.31
ruhr_ime_1ghz_host_read,die_area_um2,27429.8
ruhr_ime_1ghz_host_read,excepted_endpoints,8
ruhr_ime_1ghz_host_read,exceptions,6
ruhr_ime_1ghz_host_read,hold_slack_ns,0.010089
ruhr_ime_1ghz_host_read,max_delays_ns,11
ruhr_ime_1ghz_host_read,period_ns,1
ruhr_ime_1ghz_host_read,power_mw,38.7171
ruhr_ime_1ghz_host_read,read_latency_less_single_unit_allowance,24
ruhr_ime_1ghz_host_read,setup_slack_ns,0.010701
ruhr_ime_1ghz_host_read,synth_cells,46472
ruhr_ime_1ghz_host_read,timed_endpoints,51799
ruhr_ime_1ghz_host_read,wire_length_um,544038
ruhr_ime_1ghz_power_up,bench_cycles_per_line,26.62
ruhr_ime_1ghz_power_up,bench_read_latency_cycles,44
ruhr_ime_1ghz_power_up,bench_round_units,1
ruhr_ime_1ghz_power_up,cell_area_um2,9205.52
ruhr_ime_1ghz_power_up,core_area_um2,26002.6
ruhr_ime_1ghz_power_up,cycles_per_line_at_two_units,13.31
ruhr_ime_1ghz_power_up,die_area_um2,27429.8
ruhr_ime_1ghz_power_up,excepted_endpoints,8
ruhr_ime_1ghz_power_up,exceptions,6
ruhr_ime_1ghz_power_up,hold_slack_ns,0.010096
ruhr_ime_1ghz_power_up,max_delays_ns,11
ruhr_ime_1ghz_power_up,period_ns,1
ruhr_ime_1ghz_power_up,power_mw,38.7169
ruhr_ime_1ghz_power_up,read_latency_less_single_unit_allowance,24
ruhr_ime_1ghz_power_up,setup_slack_ns,0.010496
ruhr_ime_1ghz_power_up,synth_cells,46354
ruhr_ime_1ghz_power_up,timed_endpoints,51799
ruhr_ime_1ghz_power_up,wire_length_um,543964
ruhr_ime_eco,bench_cycles_per_line,26.62
ruhr_ime_eco,bench_read_latency_cycles,44
ruhr_ime_eco,bench_round_units,1
ruhr_ime_eco,cell_area_um2,9092.63
ruhr_ime_eco,core_area_um2,26002.6
ruhr_ime_eco,cycles_per_line_at_two_units,13.31
ruhr_ime_eco,die_area_um2,27429.8
ruhr_ime_eco,excepted_endpoints,8
ruhr_ime_eco,exceptions,6
ruhr_ime_eco,hold_slack_ns,0.008467
ruhr_ime_eco,max_delays_ns,11.111
ruhr_ime_eco,period_ns,1.111
ruhr_ime_eco,power_mw,35.5129
ruhr_ime_eco,read_latency_less_single_unit_allowance,24
ruhr_ime_eco,setup_slack_ns,0.039073
ruhr_ime_eco,synth_cells,46217
ruhr_ime_eco,timed_endpoints,51799
ruhr_ime_eco,wire_length_um,554339
ruhr_ime_host_read,bench_cycles_per_line,26.62
ruhr_ime_host_read,bench_read_latency_cycles,44
ruhr_ime_host_read,bench_round_units,1
ruhr_ime_host_read,cell_area_um2,9196.33
ruhr_ime_host_read,core_area_um2,26002.6
ruhr_ime_host_read,cycles_per_line_at_two_units,13.31
ruhr_ime_host_read,die_area_um2,27429.8
ruhr_ime_host_read,excepted_endpoints,8
ruhr_ime_host_read,exceptions,6
ruhr_ime_host_read,hold_slack_ns,0.007297
ruhr_ime_host_read,max_delays_ns,11.111
ruhr_ime_host_read,period_ns,1.111
ruhr_ime_host_read,power_mw,35.0262
ruhr_ime_host_read,read_latency_less_single_unit_allowance,24
ruhr_ime_host_read,setup_slack_ns,0.008029
ruhr_ime_host_read,synth_cells,46381
ruhr_ime_host_read,timed_endpoints,51975
ruhr_ime_host_read,wire_length_um,554858
ruhr_ime_leakage,bench_cycles_per_line,26.62
ruhr_ime_leakage,bench_read_latency_cycles,44
ruhr_ime_leakage,bench_round_units,1
ruhr_ime_leakage,cell_area_um2,9092.63
ruhr_ime_leakage,core_area_um2,26002.6
ruhr_ime_leakage,cycles_per_line_at_two_units,13.31
ruhr_ime_leakage,die_area_um2,27429.8
ruhr_ime_leakage,excepted_endpoints,8
ruhr_ime_leakage,exceptions,6
ruhr_ime_leakage,hold_slack_ns,0.00835
ruhr_ime_leakage,max_delays_ns,11.111
ruhr_ime_leakage,period_ns,1.111
ruhr_ime_leakage,power_mw,35.2817
ruhr_ime_leakage,read_latency_less_single_unit_allowance,24
ruhr_ime_leakage,setup_slack_ns,0.01006
ruhr_ime_leakage,synth_cells,46217
ruhr_ime_leakage,timed_endpoints,51799
ruhr_ime_leakage,wire_length_um,554339
ruhr_ime_power_up,bench_cycles_per_line,26.62
ruhr_ime_power_up,bench_read_latency_cycles,44
ruhr_ime_power_up,bench_round_units,1
ruhr_ime_power_up,cell_area_um2,9093.23
ruhr_ime_power_up,core_area_um2,26002.6
ruhr_ime_power_up,cycles_per_line_at_two_units,13.31
ruhr_ime_power_up,die_area_um2,27429.8
ruhr_ime_power_up,excepted_endpoints,8
ruhr_ime_power_up,exceptions,6
ruhr_ime_power_up,hold_slack_ns,0.008476
ruhr_ime_power_up,max_delays_ns,11.111
ruhr_ime_power_up,period_ns,1.111
ruhr_ime_power_up,power_mw,35.2819
ruhr_ime_power_up,read_latency_less_single_unit_allowance,24
ruhr_ime_power_up,setup_slack_ns,0.009458
ruhr_ime_power_up,synth_cells,46144
ruhr_ime_power_up,timed_endpoints,51799
ruhr_ime_power_up,wire_length_um,554617
ruhr_ime_reset_edge,bench_cycles_per_line,26.62
ruhr_ime_reset_edge,bench_read_latency_cycles,44
ruhr_ime_reset_edge,bench_round_units,1
ruhr_ime_reset_edge,cell_area_um2,9093.23
ruhr_ime_reset_edge,core_area_um2,26002.6
ruhr_ime_reset_edge,cycles_per_line_at_two_units,13.31
ruhr_ime_reset_edge,die_area_um2,27429.8
ruhr_ime_reset_edge,excepted_endpoints,8
ruhr_ime_reset_edge,exceptions,6
ruhr_ime_reset_edge,hold_slack_ns,0.008476
ruhr_ime_reset_edge,max_delays_ns,11.111
ruhr_ime_reset_edge,period_ns,1.111
ruhr_ime_reset_edge,power_mw,35.2819
ruhr_ime_reset_edge,read_latency_less_single_unit_allowance,24
ruhr_ime_reset_edge,setup_slack_ns,0.009458
ruhr_ime_reset_edge,synth_cells,46319
ruhr_ime_reset_edge,timed_endpoints,51799
ruhr_ime_reset_edge,wire_length_um,554623
ruhr_ime_spares,bench_cycles_per_line,26.62
ruhr_ime_spares,bench_read_latency_cycles,44
ruhr_ime_spares,bench_round_units,1
ruhr_ime_spares,cell_area_um2,9196.33
ruhr_ime_spares,core_area_um2,26002.6
ruhr_ime_spares,cycles_per_line_at_two_units,13.31
ruhr_ime_spares,die_area_um2,27429.8
ruhr_ime_spares,excepted_endpoints,8
ruhr_ime_spares,exceptions,6
ruhr_ime_spares,hold_slack_ns,0.007647
ruhr_ime_spares,max_delays_ns,11.111
ruhr_ime_spares,period_ns,1.111
ruhr_ime_spares,power_mw,35.0255
ruhr_ime_spares,read_latency_less_single_unit_allowance,24
ruhr_ime_spares,setup_slack_ns,0.010362
ruhr_ime_spares,synth_cells,46144
ruhr_ime_spares,timed_endpoints,51975
ruhr_ime_spares,wire_length_um,554193
ruhr_ime_tag_status,bench_cycles_per_line,26.62
ruhr_ime_tag_status,bench_read_latency_cycles,44
ruhr_ime_tag_status,bench_round_units,1
ruhr_ime_tag_status,cell_area_um2,9196.33
ruhr_ime_tag_status,core_area_um2,26002.6
ruhr_ime_tag_status,cycles_per_line_at_two_units,13.31
ruhr_ime_tag_status,die_area_um2,27429.8
ruhr_ime_tag_status,excepted_endpoints,8
ruhr_ime_tag_status,exceptions,6
ruhr_ime_tag_status,hold_slack_ns,0.008751
ruhr_ime_tag_status,max_delays_ns,11.111
ruhr_ime_tag_status,period_ns,1.111
ruhr_ime_tag_status,power_mw,35.0259
ruhr_ime_tag_status,read_latency_less_single_unit_allowance,24
ruhr_ime_tag_status,setup_slack_ns,0.008033
ruhr_ime_tag_status,synth_cells,46623
ruhr_ime_tag_status,timed_endpoints,51975
ruhr_ime_tag_status,wire_length_um,554739
ruhr_ime_two_units,bench_cycles_per_line,14.14
ruhr_ime_two_units,bench_read_latency_cycles,24
ruhr_ime_two_units,bench_round_units,2
ruhr_ime_two_units,cell_area_um2,10749.5
ruhr_ime_two_units,core_area_um2,28849.3
ruhr_ime_two_units,cycles_per_line,14.14
ruhr_ime_two_units,die_area_um2,30351.4
ruhr_ime_two_units,excepted_endpoints,8
ruhr_ime_two_units,exceptions,6
ruhr_ime_two_units,hold_slack_ns,0.009401
ruhr_ime_two_units,max_delays_ns,11.111
ruhr_ime_two_units,period_ns,1.111
ruhr_ime_two_units,power_mw,41.1485
ruhr_ime_two_units,read_latency_cycles,24
ruhr_ime_two_units,round_units,2
ruhr_ime_two_units,setup_slack_ns,0.010443
ruhr_ime_two_units,synth_cells,56269
ruhr_ime_two_units,timed_endpoints,57379
ruhr_ime_two_units,wire_length_um,646188
ruhr_ime_two_units_host_read,bench_cycles_per_line,14.14
ruhr_ime_two_units_host_read,bench_read_latency_cycles,24
ruhr_ime_two_units_host_read,bench_round_units,2
ruhr_ime_two_units_host_read,cell_area_um2,10750
ruhr_ime_two_units_host_read,core_area_um2,28849.3
ruhr_ime_two_units_host_read,cycles_per_line,14.14
ruhr_ime_two_units_host_read,die_area_um2,30351.4
ruhr_ime_two_units_host_read,excepted_endpoints,8
ruhr_ime_two_units_host_read,exceptions,6
ruhr_ime_two_units_host_read,hold_slack_ns,0.009401
ruhr_ime_two_units_host_read,max_delays_ns,11.111
ruhr_ime_two_units_host_read,period_ns,1.111
ruhr_ime_two_units_host_read,power_mw,41.149
ruhr_ime_two_units_host_read,read_latency_cycles,24
ruhr_ime_two_units_host_read,round_units,2
ruhr_ime_two_units_host_read,setup_slack_ns,0.010443
ruhr_ime_two_units_host_read,synth_cells,56409
ruhr_ime_two_units_host_read,timed_endpoints,57379
ruhr_ime_two_units_host_read,wire_length_um,646359
