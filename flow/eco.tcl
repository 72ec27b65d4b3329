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
set block [ord::get_db_block]

# signal nets named in the router's last violations
detailed_route -check_only -output_drc $::env(STAGE_REPORTS)/eco_before.rpt
set nets {}
set report [open $::env(STAGE_REPORTS)/eco_before.rpt]
foreach line [split [read $report] "\n"] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set name [string map {\\ ""} [string range $word 4 end]]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
close $report
set nets [lsort -unique $nets]
puts "eco: [llength $nets] nets lose their wires and are routed again"

# their wires go, the global routes are brought up to date and the router fills the gaps
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_REPORTS)/eco_route.rpt -or_seed 7

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
# the port budgets again, from the clock arrivals on these wires
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

source $::env(STAGE_HOOKS)/routed_repair.tcl
detailed_route -check_only -output_drc $::env(STAGE_REPORTS)/eco_after.rpt

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(STAGE_OUT)
