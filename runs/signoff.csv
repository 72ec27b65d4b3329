name,figure,value
jtx_slice,bench_buffer_stall_cycles,0
jtx_slice,bench_cycles,4081
jtx_slice,bench_escape_stall_cycles,0
jtx_slice,bench_input_bytes_per_cycle,30.457
jtx_slice,bench_input_stall_cycles,138
jtx_slice,bench_skipped_bytes_per_cycle,4.529
jtx_slice,cell_area_um2,38739.1
jtx_slice,core_area_um2,69155.9
jtx_slice,die_area_um2,70328.1
jtx_slice,excepted_endpoints,1692
jtx_slice,exceptions,15
jtx_slice,hold_slack_ns,0.006451
jtx_slice,max_delays_ns,0.711
jtx_slice,period_ns,0.711
jtx_slice,power_mw,95.0361
jtx_slice,setup_slack_ns,0.008651
jtx_slice,synth_cells,197483
jtx_slice,timed_endpoints,211366
jtx_slice,wire_length_um,2.00391e+06
