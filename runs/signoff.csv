name,figure,value
eoib_slice,bench_decap_cycles_per_frame,3
eoib_slice,bench_decap_grh_cycles_per_frame,5
eoib_slice,bench_decap_grh_cycles_per_packet,5
eoib_slice,bench_encap_cycles_per_frame,3
eoib_slice,bench_encap_latency_cycles,8
eoib_slice,cell_area_um2,9893.92
eoib_slice,core_area_um2,59347
eoib_slice,die_area_um2,62361
eoib_slice,excepted_endpoints,16
eoib_slice,exceptions,5
eoib_slice,hold_slack_ns,0.003737
eoib_slice,max_delays_ns,1
eoib_slice,period_ns,1
eoib_slice,power_mw,127.489
eoib_slice,setup_slack_ns,0.005083
eoib_slice,synth_cells,54481
eoib_slice,timed_endpoints,52940
eoib_slice,wire_length_um,704806
