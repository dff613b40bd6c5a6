name,figure,value
ilrx,bench_aborted_descriptors,48
ilrx,bench_deq_latency_cycles,4
ilrx,bench_four_channels_gbyte_s,76.803
ilrx,bench_four_channels_truncations,0
ilrx,bench_in_step_after_flush_gbyte_s,76.803
ilrx,bench_in_step_gbyte_s,76.803
ilrx,bench_line_aligned_gbyte_s,76.803
ilrx,bench_one_channel_gbyte_s,76.803
ilrx,bench_one_channel_truncations,0
ilrx,bench_overflow_truncations,120
ilrx,bench_pool_xoff_free_lines,20
ilrx,bench_round_robin_100_gbyte_s,76.803
ilrx,bench_short_flush_tail_ns,52.144
ilrx,bench_short_long_gbyte_s,76.803
ilrx,bench_short_mix_72_32_gbyte_s,76.803
ilrx,bench_short_mix_72_8_gbyte_s,76.803
ilrx,bench_short_packets_gbyte_s,76.803
ilrx,bench_short_three_end_cycles,650
ilrx,bench_short_three_ends_gbyte_s,76.803
ilrx,bench_short_two_start_cycles,1526
ilrx,bench_tail_ns,232.132
ilrx,bench_throughput_gbyte_s,76.803
ilrx,bench_two_channels_gbyte_s,76.803
ilrx,bench_two_channels_truncations,0
ilrx,bench_two_descriptor_lines,595
ilrx,bench_xoff_cycles,0
ilrx,cell_area_um2,17297.3
ilrx,core_area_um2,35444.6
ilrx,die_area_um2,37124.2
ilrx,excepted_endpoints,2942
ilrx,exceptions,19
ilrx,hold_slack_ns,0.008057
ilrx,max_delays_ns,6.6333
ilrx,period_ns,0.8333
ilrx,power_mw,139.461
ilrx,setup_slack_ns,0.011328
ilrx,synth_cells,102698
ilrx,timed_endpoints,81963
ilrx,wire_length_um,836125
