name,figure,value
eoib_slice,bench_decap_cycles_per_frame,3
eoib_slice,bench_decap_grh_cycles_per_frame,5
eoib_slice,bench_decap_grh_cycles_per_packet,5
eoib_slice,bench_encap_cycles_per_frame,3
eoib_slice,bench_encap_latency_cycles,10
eoib_slice,cell_area_um2,10380.7
eoib_slice,core_area_um2,59347
eoib_slice,die_area_um2,62361
eoib_slice,excepted_endpoints,16
eoib_slice,exceptions,5
eoib_slice,hold_slack_ns,0.001492
eoib_slice,max_delays_ns,1
eoib_slice,period_ns,1
eoib_slice,power_mw,125.172
eoib_slice,setup_slack_ns,0.001591
eoib_slice,synth_cells,56751
eoib_slice,timed_endpoints,55292
eoib_slice,wire_length_um,707512
eoib_slice_eco1,bench_decap_cycles_per_frame,3
eoib_slice_eco1,bench_decap_grh_cycles_per_frame,5
eoib_slice_eco1,bench_decap_grh_cycles_per_packet,5
eoib_slice_eco1,bench_encap_cycles_per_frame,3
eoib_slice_eco1,bench_encap_latency_cycles,8
eoib_slice_eco1,cell_area_um2,9929.24
eoib_slice_eco1,core_area_um2,59347
eoib_slice_eco1,die_area_um2,62361
eoib_slice_eco1,excepted_endpoints,16
eoib_slice_eco1,exceptions,5
eoib_slice_eco1,hold_slack_ns,0.003667
eoib_slice_eco1,max_delays_ns,1
eoib_slice_eco1,period_ns,1
eoib_slice_eco1,power_mw,127.446
eoib_slice_eco1,setup_slack_ns,0.001437
eoib_slice_eco1,synth_cells,54695
eoib_slice_eco1,timed_endpoints,53076
eoib_slice_eco1,wire_length_um,708931
