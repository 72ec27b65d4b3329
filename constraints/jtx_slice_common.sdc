# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays carry twice the derate of the cells
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# synchronizer first stages
set sync_first [get_cells -quiet -hierarchical {*_sync.stage1* *_sync/stage1*}]

# ring to core crossings
# A ring access reaches clk_core as a request through a two-flop synchronizer. The held
# access registers (held_*) change only while the request is low and are copied on its
# synchronized rising edge, so both paths need only a bound of one core period.
set ring_held [get_cells -quiet -hierarchical {u_ring*.held_* u_ring*/held_*}]
# the bounds start at registers, so that a port timed on the same clock (the reset pins in
# shift) keeps its own budget
set ring_registers [all_registers -clock clk_ring]
set core_registers [all_registers -clock clk_core]
set_max_delay 711 -ignore_clock_latency -from $ring_registers -to $sync_first
# launch and capture clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from $ring_registers -to $sync_first
set_max_delay 711 -ignore_clock_latency -from $ring_held -to [get_clocks clk_core]
# held data is stable at the capture edge by the handshake, not by timing
set_false_path -hold -from $ring_held -to [get_clocks clk_core]

# core to ring crossings
# The core's acknowledge, abort and engaged flags return through a two-flop synchronizer.
# The result registers (core_result_*) are stable while result_done is set in the ring.
set core_held [get_cells -quiet -hierarchical {u_ring*.core_result_* u_ring*/core_result_*}]
set_max_delay 711 -ignore_clock_latency -from $core_registers -to $sync_first
# asynchronous clocks, as above
set_false_path -hold -from $core_registers -to $sync_first
set_max_delay 711 -ignore_clock_latency -from $core_held -to [get_clocks clk_ring]
# result data is stable at the capture edge by the handshake, not by timing
set_false_path -hold -from $core_held -to [get_clocks clk_ring]
