define_corners slow fast
foreach lib $::env(STAGE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(STAGE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
source $::env(STAGE_PLATFORM)/setRC.tcl
set_dont_use [get_lib_cells $::env(STAGE_DONT_USE)]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# the macros' clock gates stay on the tree: the tree builder balances the macro clock pins behind
# them with the flops
set block [ord::get_db_block]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 25 -useful_skew 0 -apply_ndr half

source [file join [file dirname [info script]] port_padding.tcl]
detailed_placement
source $::env(STAGE_HOOKS)/clock_tree_balance.tcl

# port budgets now count from the mean arrival at the port registers, read with the tree's wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The hold of the s_axis and core scan inputs is repaired here as if the neighbour launched them
# 36 ps before the mean arrival. The hand-off views promise hold against a neighbour clocked at the
# slice's earliest insertion, which is 31 ps before the mean at FF.
set early_outside [at_mean_arrival clk_core]
set early_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend early_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$early_outside -min -36 $early_inputs

# setup first, then hold at both corners with the macros' inputs in view
repair_design
repair_timing -setup -setup_margin 5 -max_passes 200
# the kit's delay cells join the hold repair only: one of them does the work of several buffers
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 2
set_dont_use [get_lib_cells $::env(STAGE_DONT_USE)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
