name,figure,value
bologna,bench_bist_end_ns,43871.3
bologna,bench_bist_start_ns,399.6
bologna,bench_capture_end_ns,13453.1
bologna,bench_capture_start_ns,1203.1
bologna,bench_cycles,4636
bologna,bench_drain_cycles_per_word,2
bologna,bench_lost_packets,0
bologna,bench_shift_end_ns,8513.6
bologna,bench_shift_start_ns,513.1
bologna,bench_traffic_end_ns,199003
bologna,bench_traffic_start_ns,12763.1
bologna,cell_area_um2,460321
bologna,core_area_um2,2.3828e+06
bologna,die_area_um2,5.1907e+06
bologna,excepted_endpoints,2972
bologna,exceptions,46
bologna,hold_slack_ns,0.011669
bologna,max_delays_ns,8.474
bologna,period_ns,8.474
bologna,power_mw,42.3461
bologna,setup_slack_ns,0.098861
bologna,synth_cells,19460
bologna,timed_endpoints,29092
bologna,wire_length_um,2.02394e+06
bologna-eco1,bench_bist_end_ns,43871.3
bologna-eco1,bench_bist_start_ns,399.6
bologna-eco1,bench_capture_end_ns,13453.1
bologna-eco1,bench_capture_start_ns,1203.1
bologna-eco1,bench_cycles,4636
bologna-eco1,bench_drain_cycles_per_word,2
bologna-eco1,bench_lost_packets,0
bologna-eco1,bench_shift_end_ns,8513.6
bologna-eco1,bench_shift_start_ns,513.1
bologna-eco1,bench_traffic_end_ns,199003
bologna-eco1,bench_traffic_start_ns,12763.1
bologna-eco1,cell_area_um2,453355
bologna-eco1,core_area_um2,2.3828e+06
bologna-eco1,die_area_um2,5.1907e+06
bologna-eco1,excepted_endpoints,2972
bologna-eco1,exceptions,46
bologna-eco1,hold_slack_ns,0.056493
bologna-eco1,max_delays_ns,8.474
bologna-eco1,period_ns,8.474
bologna-eco1,power_mw,42.2987
bologna-eco1,setup_slack_ns,0.08869
bologna-eco1,synth_cells,19460
bologna-eco1,timed_endpoints,29092
bologna-eco1,wire_length_um,2.07485e+06
bologna-eco2,bench_bist_end_ns,43871.3
bologna-eco2,bench_bist_start_ns,399.6
bologna-eco2,bench_capture_end_ns,13453.1
bologna-eco2,bench_capture_start_ns,1203.1
bologna-eco2,bench_cycles,4636
bologna-eco2,bench_drain_cycles_per_word,2
bologna-eco2,bench_lost_packets,0
bologna-eco2,bench_shift_end_ns,8513.6
bologna-eco2,bench_shift_start_ns,513.1
bologna-eco2,bench_traffic_end_ns,199003
bologna-eco2,bench_traffic_start_ns,12763.1
bologna-eco2,cell_area_um2,462873
bologna-eco2,core_area_um2,2.3828e+06
bologna-eco2,die_area_um2,5.1907e+06
bologna-eco2,excepted_endpoints,2972
bologna-eco2,exceptions,46
bologna-eco2,hold_slack_ns,0.053058
bologna-eco2,max_delays_ns,8.474
bologna-eco2,period_ns,8.474
bologna-eco2,power_mw,42.6718
bologna-eco2,setup_slack_ns,0.08831
bologna-eco2,synth_cells,19460
bologna-eco2,timed_endpoints,29398
bologna-eco2,wire_length_um,2.10505e+06
