# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# test controls
# every scan flop shifts from its scan input
set_case_analysis 1 [get_ports scan_en]
# the raw reset pins drive the flops, so the tester controls reset directly
set_case_analysis 1 [get_ports test_mode]
# both resets stay released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

source [file join [file dirname [info script]] jtx_slice_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# core ports and chains 0 to 15
set core_inputs {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready esc_ready}
set core_outputs {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid esc_data* esc_valid}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]

# ring ports and chain 16
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[16]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[16]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
