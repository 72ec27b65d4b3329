define_corners slow fast
foreach lib $::env(STAGE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_PLATFORM)/setRC.tcl
set_dont_use [get_lib_cells $::env(STAGE_DONT_USE)]

# signals on M2 to M7, the tree from M4 up; M6 and M7 share their tracks with the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $::env(STAGE_REPORTS)/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
# the port budgets again, from the clock arrivals on these wires
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, which are then brought up to date
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -max_passes 100
repair_timing -hold -hold_margin 3

# the early neighbour of the s_axis and core scan inputs once more, now that the tree's wires are
# known: the flops of the input skid are clocked up to 40 ps after the mean at FF
set early_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend early_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk_core] -min -36 $early_inputs
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells $::env(STAGE_DONT_USE)]
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_padding.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/congestion_repaired.rpt
estimate_parasitics -global_routing

# antennas on the global routes, before the router sees them
repair_antennas -ratio_margin 20
check_placement -verbose

report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(STAGE_OUT)
