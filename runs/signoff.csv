name,figure,value
elaenia_seq,bench_bytes_per_cycle,15.96
elaenia_seq,bench_latency_bound_cycles,14
elaenia_seq,bench_latency_cycles,15
elaenia_seq,cell_area_um2,8554.98
elaenia_seq,core_area_um2,22538.8
elaenia_seq,die_area_um2,24155.4
elaenia_seq,die_aspect,1.5
elaenia_seq,excepted_endpoints,296
elaenia_seq,exceptions,10
elaenia_seq,hold_slack_ns,0.00855
elaenia_seq,max_delays_ns,1
elaenia_seq,period_ns,1
elaenia_seq,power_mw,60.5242
elaenia_seq,setup_slack_ns,0.104973
elaenia_seq,synth_cells,49730
elaenia_seq,timed_endpoints,52196
elaenia_seq,wire_length_um,419435
elaenia_seq_1200,bench_bytes_per_cycle,15.96
elaenia_seq_1200,bench_gbytes_per_s,19.152
elaenia_seq_1200,bench_latency_bound_cycles,14
elaenia_seq_1200,bench_latency_cycles,15
elaenia_seq_1200,cell_area_um2,8690.9
elaenia_seq_1200,core_area_um2,22538.8
elaenia_seq_1200,die_area_um2,24155.4
elaenia_seq_1200,die_aspect,1.5
elaenia_seq_1200,excepted_endpoints,296
elaenia_seq_1200,exceptions,10
elaenia_seq_1200,hold_slack_ns,0.006335
elaenia_seq_1200,max_delays_ns,0.833
elaenia_seq_1200,period_ns,0.833
elaenia_seq_1200,power_mw,71.2349
elaenia_seq_1200,setup_slack_ns,0.06557
elaenia_seq_1200,synth_cells,52924
elaenia_seq_1200,timed_endpoints,52196
elaenia_seq_1200,wire_length_um,451587
elaenia_seq_eco,bench_bytes_per_cycle,15.96
elaenia_seq_eco,bench_latency_bound_cycles,14
elaenia_seq_eco,bench_latency_cycles,15
elaenia_seq_eco,cell_area_um2,8839.58
elaenia_seq_eco,core_area_um2,22538.8
elaenia_seq_eco,die_area_um2,24155.4
elaenia_seq_eco,die_aspect,1.5
elaenia_seq_eco,excepted_endpoints,296
elaenia_seq_eco,exceptions,10
elaenia_seq_eco,hold_slack_ns,0.008966
elaenia_seq_eco,max_delays_ns,1
elaenia_seq_eco,period_ns,1
elaenia_seq_eco,power_mw,60.9194
elaenia_seq_eco,setup_slack_ns,0.095359
elaenia_seq_eco,synth_cells,49730
elaenia_seq_eco,timed_endpoints,52196
elaenia_seq_eco,wire_length_um,423378
