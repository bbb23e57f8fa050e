name,figure,value
tca_chip,bench_aiding_updates_checked,48
tca_chip,bench_bist_cycles,9842
tca_chip,bench_bist_macros_passed,8
tca_chip,bench_contention_closure_cycles,63
tca_chip,bench_core_reset_landings,4
tca_chip,bench_cycles,190830
tca_chip,bench_epoch_latency_cycles,128
tca_chip,bench_fifo_clean_phases,12
tca_chip,bench_frozen_records,35
tca_chip,bench_lane_samples_per_kcycle,1000
tca_chip,bench_late_starts_refused,4
tca_chip,bench_loop_closure_cycles,33
tca_chip,bench_saturation_frozen_records,6
tca_chip,bench_search_view_records,8
tca_chip,bench_short_data_code_phase,2
tca_chip,bench_symbol_cut_integrations,5
tca_chip,bench_virus_valid_duty_percent,89
tca_chip,bench_virus_window_cycles,11590
tca_chip,bench_virus_window_end_ns,1.3998e+06
tca_chip,bench_virus_window_start_ns,1.3054e+06
tca_chip,bench_workload_window_end_ns,1.53715e+06
tca_chip,bench_workload_window_start_ns,1.44332e+06
tca_chip,cell_area_um2,2.78768e+06
tca_chip,core_area_um2,4.93746e+06
tca_chip,die_area_um2,8.69306e+06
tca_chip,excepted_endpoints,548
tca_chip,exceptions,23
tca_chip,hold_slack_ns,0.013396
tca_chip,max_delays_ns,8.145
tca_chip,multicycles,3
tca_chip,period_ns,8.145
tca_chip,power_mw,194.447
tca_chip,setup_slack_ns,0.016807
tca_chip,synth_cells,129556
tca_chip,timed_endpoints,121676
tca_chip,wire_length_um,9.75221e+06
tca_chip-eco,bench_aiding_updates_checked,48
tca_chip-eco,bench_bist_cycles,9842
tca_chip-eco,bench_bist_macros_passed,8
tca_chip-eco,bench_contention_closure_cycles,63
tca_chip-eco,bench_core_reset_landings,4
tca_chip-eco,bench_cycles,190830
tca_chip-eco,bench_epoch_latency_cycles,128
tca_chip-eco,bench_fifo_clean_phases,12
tca_chip-eco,bench_frozen_records,35
tca_chip-eco,bench_lane_samples_per_kcycle,1000
tca_chip-eco,bench_late_starts_refused,4
tca_chip-eco,bench_loop_closure_cycles,33
tca_chip-eco,bench_saturation_frozen_records,6
tca_chip-eco,bench_search_view_records,8
tca_chip-eco,bench_short_data_code_phase,2
tca_chip-eco,bench_symbol_cut_integrations,5
tca_chip-eco,bench_virus_valid_duty_percent,89
tca_chip-eco,bench_virus_window_cycles,11590
tca_chip-eco,bench_virus_window_end_ns,1.3998e+06
tca_chip-eco,bench_virus_window_start_ns,1.3054e+06
tca_chip-eco,bench_workload_window_end_ns,1.53715e+06
tca_chip-eco,bench_workload_window_start_ns,1.44332e+06
tca_chip-eco,cell_area_um2,2.78794e+06
tca_chip-eco,core_area_um2,4.93746e+06
tca_chip-eco,die_area_um2,8.69306e+06
tca_chip-eco,excepted_endpoints,548
tca_chip-eco,exceptions,23
tca_chip-eco,hold_slack_ns,0.013461
tca_chip-eco,max_delays_ns,8.145
tca_chip-eco,multicycles,3
tca_chip-eco,period_ns,8.145
tca_chip-eco,power_mw,208.276
tca_chip-eco,setup_slack_ns,0.133769
tca_chip-eco,synth_cells,129556
tca_chip-eco,timed_endpoints,121676
tca_chip-eco,wire_length_um,9.75341e+06
