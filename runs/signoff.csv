name,figure,value
jtx_slice,bench_buffer_stall_cycles,0
jtx_slice,bench_cycles,4148
jtx_slice,bench_dense_bytes_per_cycle,11.93
jtx_slice,bench_escape_stall_cycles,0
jtx_slice,bench_input_bytes_per_cycle,29.965
jtx_slice,bench_input_stall_cycles,205
jtx_slice,bench_skipped_bytes_per_cycle,4.632
jtx_slice,bench_unknown_bytes_per_cycle,10.21
jtx_slice,cell_area_um2,40157
jtx_slice,core_area_um2,69155.9
jtx_slice,die_area_um2,70328.1
jtx_slice,excepted_endpoints,2844
jtx_slice,exceptions,15
jtx_slice,hold_slack_ns,0.003865
jtx_slice,max_delays_ns,0.711
jtx_slice,period_ns,0.711
jtx_slice,power_mw,109.265
jtx_slice,setup_slack_ns,0.015457
jtx_slice,synth_cells,208272
jtx_slice,timed_endpoints,221938
jtx_slice,wire_length_um,1.93951e+06
