name,figure,value
ldpc_dec,bench_iteration_cycles,778
ldpc_dec,bench_lanes,8
ldpc_dec,bench_loop_excess,8
ldpc_dec,cell_area_um2,650281
ldpc_dec,core_area_um2,2.21661e+06
ldpc_dec,die_area_um2,2.244e+06
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,5
ldpc_dec,hold_slack_ns,0.080647
ldpc_dec,iteration_cycles_at_8_lanes,778
ldpc_dec,period_ns,8.333
ldpc_dec,power_mw,63.9391
ldpc_dec,setup_slack_ns,0.639941
ldpc_dec,synth_cells,28158
ldpc_dec,timed_endpoints,61630
ldpc_dec,wire_length_um,2.40155e+06
madras_rx,bench_frame_latency,88132
madras_rx,cell_area_um2,965107
madras_rx,core_area_um2,6.13944e+06
madras_rx,die_area_um2,1.024e+07
madras_rx,excepted_endpoints,682
madras_rx,exceptions,21
madras_rx,hold_slack_ns,0.047531
madras_rx,max_delays_ns,8.333
madras_rx,multicycles,8
madras_rx,period_ns,8.333
madras_rx,power_mw,113.001
madras_rx,setup_slack_ns,0.237316
madras_rx,synth_cells,54654
madras_rx,timed_endpoints,71497
madras_rx,wire_length_um,4.41792e+06
