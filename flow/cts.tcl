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

# each macro gets a leaf buffer of its own, a copy of the nearest clk_core leaf that drives flops,
# fed from that leaf's input net: the macro then sees the flops' latency, and no leaf carries the
# flops and the macros' large clock pins together
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flop_sinks 0
  foreach sink [$net getITerms] {
    set sink_master [[[$sink getInst] getMaster] getName]
    if {[string match "DFF*" $sink_master] || [string match "SDF*" $sink_master]} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0 && [string match "*_clk_core" [$net getName]]} {
    lappend leaves $inst
  }
}
puts "clk_core leaf buffers driving flops: [llength $leaves]"
if {[llength $leaves] == 0} {
  error "no leaf buffer of clk_core found"
}

set dbu [$block getDbUnitsPerMicron]
set macro_leaf 0
foreach macro [lsort -unique [lmap pin $macro_pins {$pin getInst}]] {
  set pins [lmap pin $macro_pins {expr {[$pin getInst] eq $macro ? $pin : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found px py
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_${macro_leaf}_clk_core"]
  set net [odb::dbNet_create $block "clknet_macro_${macro_leaf}_clk_core"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "macro %s: %d clock pins on %s, fed like %s" [$macro getName] [llength $pins] [$buffer getName] [$best getName]]
  incr macro_leaf
}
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
