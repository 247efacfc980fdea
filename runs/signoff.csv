name,figure,value
bin_partition,bench_early_replays_checked,24
bin_partition,bench_replay_latency_cycles,4
bin_partition,cell_area_um2,802937
bin_partition,core_area_um2,1.84906e+06
bin_partition,die_area_um2,1.90776e+06
bin_partition,excepted_endpoints,7548
bin_partition,exceptions,12
bin_partition,hold_slack_ns,0.050522
bin_partition,max_delays_ns,58.695
bin_partition,period_ns,8.695
bin_partition,power_mw,24.1986
bin_partition,setup_slack_ns,0.101138
bin_partition,synth_cells,36836
bin_partition,timed_endpoints,34408
bin_partition,wire_length_um,2.99814e+06
sardine_bin,bench_cycles,317853
sardine_bin,bench_hot_ring_full_cycles,2491
sardine_bin,bench_spread_ring_full_cycles,0
sardine_bin,bench_sustained_even_events_per_cycle,1.5308
sardine_bin,bench_sustained_events_per_cycle,1.5308
sardine_bin,bench_sustained_peaked_events_per_cycle,0.8445
sardine_bin,bench_sustained_turn_events_per_cycle,1.5362
sardine_bin,bench_sustained_turn_link_events_per_cycle,1.3188
sardine_bin,cell_area_um2,794820
sardine_bin,core_area_um2,9.26e+06
sardine_bin,die_area_um2,9.39152e+06
sardine_bin,excepted_endpoints,1120
sardine_bin,exceptions,12
sardine_bin,hold_slack_ns,0.052381
sardine_bin,max_delays_ns,58.695
sardine_bin,period_ns,8.695
sardine_bin,power_mw,130.733
sardine_bin,setup_slack_ns,0.700363
sardine_bin,synth_cells,18139
sardine_bin,timed_endpoints,30193
sardine_bin,wire_length_um,3.45331e+06
