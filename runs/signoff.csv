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
