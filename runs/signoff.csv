name,figure,value
ldpc_dec,bench_iteration_cycles,805
ldpc_dec,bench_lanes,8
ldpc_dec,bench_loop_excess,8
ldpc_dec,cell_area_um2,639534
ldpc_dec,core_area_um2,2.21661e+06
ldpc_dec,die_area_um2,2.244e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,5
ldpc_dec,hold_slack_ns,0.069234
ldpc_dec,iteration_cycles_at_8_lanes,805
ldpc_dec,period_ns,8.333
ldpc_dec,power_mw,61.7412
ldpc_dec,setup_slack_ns,0.431568
ldpc_dec,synth_cells,28093
ldpc_dec,timed_endpoints,61630
ldpc_dec,wire_length_um,2.47652e+06
madras_rx,bench_frame_latency,103638
madras_rx,cell_area_um2,967008
madras_rx,core_area_um2,6.13944e+06
madras_rx,die_area_um2,1.024e+07
madras_rx,excepted_endpoints,682
madras_rx,exceptions,21
madras_rx,hold_slack_ns,0.030351
madras_rx,max_delays_ns,8.333
madras_rx,multicycles,8
madras_rx,period_ns,8.333
madras_rx,power_mw,110.522
madras_rx,setup_slack_ns,0.245716
madras_rx,synth_cells,53759
madras_rx,timed_endpoints,71487
madras_rx,wire_length_um,4.48583e+06
