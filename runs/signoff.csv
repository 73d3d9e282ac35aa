name,figure,value
elaenia_seq,bench_bytes_per_cycle,15.96
elaenia_seq,bench_latency_cycles,14
elaenia_seq,cell_area_um2,8466.52
elaenia_seq,core_area_um2,22538.8
elaenia_seq,die_area_um2,24155.4
elaenia_seq,die_aspect,1.5
elaenia_seq,excepted_endpoints,242
elaenia_seq,exceptions,10
elaenia_seq,hold_slack_ns,0.008219
elaenia_seq,max_delays_ns,1
elaenia_seq,period_ns,1
elaenia_seq,power_mw,60.2254
elaenia_seq,setup_slack_ns,0.110576
elaenia_seq,synth_cells,50352
elaenia_seq,timed_endpoints,52056
elaenia_seq,wire_length_um,429439
elaenia_seq_1200,bench_bytes_per_cycle,15.96
elaenia_seq_1200,bench_gbytes_per_s,19.152
elaenia_seq_1200,bench_latency_cycles,14
elaenia_seq_1200,cell_area_um2,8638.74
elaenia_seq_1200,core_area_um2,22538.8
elaenia_seq_1200,die_area_um2,24155.4
elaenia_seq_1200,die_aspect,1.5
elaenia_seq_1200,excepted_endpoints,242
elaenia_seq_1200,exceptions,10
elaenia_seq_1200,hold_slack_ns,0.007775
elaenia_seq_1200,max_delays_ns,0.833
elaenia_seq_1200,period_ns,0.833
elaenia_seq_1200,power_mw,71.1995
elaenia_seq_1200,setup_slack_ns,0.08316
elaenia_seq_1200,synth_cells,53274
elaenia_seq_1200,timed_endpoints,52056
elaenia_seq_1200,wire_length_um,446420
elaenia_seq_eco,bench_bytes_per_cycle,15.96
elaenia_seq_eco,bench_latency_cycles,14
elaenia_seq_eco,cell_area_um2,8769.94
elaenia_seq_eco,core_area_um2,22538.8
elaenia_seq_eco,die_area_um2,24155.4
elaenia_seq_eco,die_aspect,1.5
elaenia_seq_eco,excepted_endpoints,242
elaenia_seq_eco,exceptions,10
elaenia_seq_eco,hold_slack_ns,0.008088
elaenia_seq_eco,max_delays_ns,1
elaenia_seq_eco,period_ns,1
elaenia_seq_eco,power_mw,60.6107
elaenia_seq_eco,setup_slack_ns,0.100065
elaenia_seq_eco,synth_cells,50352
elaenia_seq_eco,timed_endpoints,52056
elaenia_seq_eco,wire_length_um,433891
