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

# the macros leave the tree builder, which would give them a tree of their own far ahead of the flops
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {clk wclk rclk}} {
        lappend macro_pins $pin
        $pin disconnect
      }
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 25 -useful_skew 0 -apply_ndr half

# each macro hangs on the leaf net of clk_core whose buffer is nearest to its clock pin
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  set flop_sinks 0
  foreach sink [$net getITerms] {
    if {[string match "DFF*" [[[$sink getInst] getMaster] getName]] || [string match "SDF*" [[[$sink getInst] getMaster] getName]]} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0 && [string match "*_clk_core" [$net getName]]} {
    lappend leaves [list $inst $net]
  }
}
puts "clk_core leaf buffers driving flops: [llength $leaves]"
if {[llength $leaves] == 0} {
  puts [lrange [lsort [lmap inst [$block getInsts] {expr {[string match "clk*" [$inst getName]] ? [$inst getName] : [continue]}}]] 0 40]
  error "no leaf buffer of clk_core found"
}
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [lindex $best 1]
  puts [format "macro %s on %s, %.1f um from its buffer" [[$pin getInst] getName] [[lindex $best 1] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
repair_clock_tree -max_skew 25

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, then hold at both corners with the macros' inputs in view
repair_design
repair_timing -setup -setup_margin 5 -max_passes 200
repair_timing -hold -hold_margin 2
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
