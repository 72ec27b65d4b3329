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

# the nets named in the router's violations lose their wires, the global routes are brought up to
# date and the router fills the gaps
proc eco_reroute {report_file seed} {
  set block [ord::get_db_block]
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string map {\\ ""} [string range $word 4 end]]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $report
  set nets [lsort -unique $nets]
  puts "eco: [llength $nets] nets lose their wires and are routed again"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_REPORTS)/eco_route_$seed.rpt -or_seed $seed
}

proc eco_markers {report_file} {
  detailed_route -check_only -output_drc $report_file
  set report [open $report_file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "eco: $count router violations"
  return $count
}

if {[eco_markers $::env(STAGE_REPORTS)/eco_before.rpt] > 0} {
  eco_reroute $::env(STAGE_REPORTS)/eco_before.rpt 7
}

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
# the port budgets again, from the clock arrivals on these wires
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# the kit's delay cells join the routed repair as they do at the clock tree: with buffers alone
# the hold repair of five s_axis input paths left 36 router opens at the escape port's pins
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
source $::env(STAGE_HOOKS)/routed_repair.tcl
set_dont_use [get_lib_cells $::env(STAGE_DONT_USE)]

# the repair's new cells can leave a few more: up to two rounds
foreach seed {11 13} {
  if {[eco_markers $::env(STAGE_REPORTS)/eco_repaired_$seed.rpt] == 0} {
    break
  }
  eco_reroute $::env(STAGE_REPORTS)/eco_repaired_$seed.rpt $seed
}
detailed_route -check_only -output_drc $::env(STAGE_REPORTS)/eco_after.rpt

extract_parasitics -for_timing -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(STAGE_OUT)
