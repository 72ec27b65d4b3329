# clk_core
create_clock -name clk_core -period 711 [get_ports clk_core]
set_clock_uncertainty -setup 21.4 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# test controls
# scan is off in functional operation, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# the synchronized resets drive the flops, not the raw reset pins
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] jtx_slice_common.sdc]

# reset pins
# rst_core_n and rst_ring_n are asynchronous and enter two-flop synchronizers, which also
# synchronize assertion. The bound keeps the pin-to-first-stage wire within one core period.
set_max_delay 711 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# no hold relation exists between an asynchronous pin and the synchronizer clock
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# input stream
set_input_delay {*}$core_outside -max 285 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_outside -max 285 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output stream
set_output_delay {*}$core_outside -max 285 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 285 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# escape port
set_output_delay {*}$core_outside -max 355 [get_ports {esc_data* esc_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {esc_data* esc_valid}]
set_input_delay {*}$core_outside -max 355 [get_ports esc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports esc_ready]

# register ring
set_input_delay {*}$ring_outside -max 2250 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 2250 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_valid}]

# scan ports, timed in functional operation too; chain 16 on clk_ring flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 285 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 285 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 285 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 285 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]
