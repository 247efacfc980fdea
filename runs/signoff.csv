name,figure,value
bin_partition,bench_replay_latency_cycles,4
bin_partition,cell_area_um2,813608
bin_partition,core_area_um2,1.83882e+06
bin_partition,die_area_um2,1.89736e+06
bin_partition,excepted_endpoints,7442
bin_partition,exceptions,12
bin_partition,hold_slack_ns,0.029963
bin_partition,max_delays_ns,58.695
bin_partition,period_ns,8.695
bin_partition,power_mw,28.4335
bin_partition,setup_slack_ns,-2.12737
bin_partition,synth_cells,36650
bin_partition,timed_endpoints,33842
bin_partition,wire_length_um,3.00518e+06
