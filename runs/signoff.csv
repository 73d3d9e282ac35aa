name,figure,value
elaenia_seq,bench_bytes_per_cycle,15.96
elaenia_seq,bench_latency_cycles,14
elaenia_seq,cell_area_um2,8405.24
elaenia_seq,core_area_um2,22538.8
elaenia_seq,die_area_um2,23881.3
elaenia_seq,excepted_endpoints,242
elaenia_seq,exceptions,10
elaenia_seq,hold_slack_ns,0.004998
elaenia_seq,max_delays_ns,1
elaenia_seq,period_ns,1
elaenia_seq,power_mw,96.5798
elaenia_seq,setup_slack_ns,0.084391
elaenia_seq,synth_cells,49572
elaenia_seq,timed_endpoints,52024
elaenia_seq,wire_length_um,419390
