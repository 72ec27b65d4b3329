foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]
set cells 0
set area 0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
    incr flops
  }
}
set dbu [$block getDbUnitsPerMicron]
puts $report "placed_cells $cells"
puts $report "placed_flops $flops"
puts $report "placed_cell_area_um2 [format %.1f [expr {$area / double($dbu * $dbu)}]]"
puts $report "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $report "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_PATHS)
write_def $::env(REPORT_DEF)
