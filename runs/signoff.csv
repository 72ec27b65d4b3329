name,figure,value
jtx_slice,bench_buffer_stall_cycles,0
jtx_slice,bench_cycles,4139
jtx_slice,bench_dense_bytes_per_cycle,12.071
jtx_slice,bench_escape_stall_cycles,0
jtx_slice,bench_input_bytes_per_cycle,30.03
jtx_slice,bench_input_stall_cycles,196
jtx_slice,bench_skipped_bytes_per_cycle,4.649
jtx_slice,bench_unknown_bytes_per_cycle,10.225
jtx_slice,cell_area_um2,40931.2
jtx_slice,core_area_um2,69155.9
jtx_slice,die_area_um2,70328.1
jtx_slice,excepted_endpoints,2844
jtx_slice,exceptions,15
jtx_slice,hold_slack_ns,0.005153
jtx_slice,max_delays_ns,0.711
jtx_slice,period_ns,0.711
jtx_slice,power_mw,108.837
jtx_slice,setup_slack_ns,0.016398
jtx_slice,synth_cells,213221
jtx_slice,timed_endpoints,226106
jtx_slice,wire_length_um,2.00024e+06
