name,figure,value
elaenia_seq,bench_bytes_per_cycle,15.96
elaenia_seq,bench_latency_bound_cycles,14
elaenia_seq,bench_latency_cycles,15
elaenia_seq,cell_area_um2,8502.65
elaenia_seq,core_area_um2,22538.8
elaenia_seq,die_area_um2,24155.4
elaenia_seq,die_aspect,1.5
elaenia_seq,excepted_endpoints,254
elaenia_seq,exceptions,10
elaenia_seq,hold_slack_ns,0.006927
elaenia_seq,max_delays_ns,1
elaenia_seq,period_ns,1
elaenia_seq,power_mw,60.1444
elaenia_seq,setup_slack_ns,0.089892
elaenia_seq,synth_cells,50255
elaenia_seq,timed_endpoints,52140
elaenia_seq,wire_length_um,422098
elaenia_seq_1200,bench_bytes_per_cycle,15.96
elaenia_seq_1200,bench_gbytes_per_s,19.152
elaenia_seq_1200,bench_latency_bound_cycles,14
elaenia_seq_1200,bench_latency_cycles,15
elaenia_seq_1200,cell_area_um2,8658.78
elaenia_seq_1200,core_area_um2,22538.8
elaenia_seq_1200,die_area_um2,24155.4
elaenia_seq_1200,die_aspect,1.5
elaenia_seq_1200,excepted_endpoints,254
elaenia_seq_1200,exceptions,10
elaenia_seq_1200,hold_slack_ns,0.00795
elaenia_seq_1200,max_delays_ns,0.833
elaenia_seq_1200,period_ns,0.833
elaenia_seq_1200,power_mw,71.3438
elaenia_seq_1200,setup_slack_ns,0.062204
elaenia_seq_1200,synth_cells,53141
elaenia_seq_1200,timed_endpoints,52140
elaenia_seq_1200,wire_length_um,453392
elaenia_seq_eco,bench_bytes_per_cycle,15.96
elaenia_seq_eco,bench_latency_bound_cycles,14
elaenia_seq_eco,bench_latency_cycles,15
elaenia_seq_eco,cell_area_um2,8809.67
elaenia_seq_eco,core_area_um2,22538.8
elaenia_seq_eco,die_area_um2,24155.4
elaenia_seq_eco,die_aspect,1.5
elaenia_seq_eco,excepted_endpoints,254
elaenia_seq_eco,exceptions,10
elaenia_seq_eco,hold_slack_ns,0.008563
elaenia_seq_eco,max_delays_ns,1
elaenia_seq_eco,period_ns,1
elaenia_seq_eco,power_mw,60.5413
elaenia_seq_eco,setup_slack_ns,0.08177
elaenia_seq_eco,synth_cells,50255
elaenia_seq_eco,timed_endpoints,52140
elaenia_seq_eco,wire_length_um,426639
