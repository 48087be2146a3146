name,figure,value
ldpc_dec,bench_iteration_cycles,778
ldpc_dec,bench_lanes,8
ldpc_dec,bench_loop_excess,8
ldpc_dec,cell_area_um2,649361
ldpc_dec,core_area_um2,2.21661e+06
ldpc_dec,die_area_um2,2.244e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,5
ldpc_dec,hold_slack_ns,0.061831
ldpc_dec,iteration_cycles_at_8_lanes,778
ldpc_dec,period_ns,8.333
ldpc_dec,power_mw,61.1239
ldpc_dec,setup_slack_ns,0.582369
ldpc_dec,synth_cells,28237
ldpc_dec,timed_endpoints,61880
ldpc_dec,wire_length_um,2.34371e+06
madras_rx,bench_frame_latency,97469
madras_rx,cell_area_um2,965869
madras_rx,core_area_um2,6.13944e+06
madras_rx,die_area_um2,1.024e+07
madras_rx,excepted_endpoints,682
madras_rx,exceptions,21
madras_rx,hold_slack_ns,0.074426
madras_rx,max_delays_ns,8.333
madras_rx,multicycles,8
madras_rx,period_ns,8.333
madras_rx,power_mw,110.653
madras_rx,setup_slack_ns,0.054287
madras_rx,synth_cells,53619
madras_rx,timed_endpoints,71497
madras_rx,wire_length_um,4.41673e+06
