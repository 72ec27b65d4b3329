name,figure,value
jtx_slice,bench_buffer_stall_cycles,0
jtx_slice,bench_cycles,7403
jtx_slice,bench_dense_bytes_per_cycle,6.062
jtx_slice,bench_escape_stall_cycles,0
jtx_slice,bench_input_bytes_per_cycle,16.79
jtx_slice,bench_input_stall_cycles,3460
jtx_slice,bench_skipped_bytes_per_cycle,3.705
jtx_slice,bench_unknown_bytes_per_cycle,8.57
jtx_slice,cell_area_um2,31572.1
jtx_slice,core_area_um2,69155.9
jtx_slice,die_area_um2,70328.1
jtx_slice,excepted_endpoints,2844
jtx_slice,exceptions,15
jtx_slice,hold_slack_ns,0.003716
jtx_slice,max_delays_ns,0.711
jtx_slice,period_ns,0.711
jtx_slice,power_mw,101.556
jtx_slice,setup_slack_ns,0.031817
jtx_slice,synth_cells,168018
jtx_slice,timed_endpoints,183312
jtx_slice,wire_length_um,1.69777e+06
