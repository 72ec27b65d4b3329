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
set_extraction_rules_file $::env(STAGE_PLATFORM)/rcx_patterns.rules

detailed_route -output_drc $::env(STAGE_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(STAGE_OUT_ROUTED)

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
# the port budgets again, from the clock arrivals on these wires
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

source $::env(STAGE_HOOKS)/routed_repair.tcl
detailed_route -check_only -output_drc $::env(STAGE_REPORTS)/route_drc_repaired.rpt

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(STAGE_OUT)
