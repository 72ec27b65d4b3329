source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The port buffers keep their dont-touch from the floorplan to the end: setup repair takes out
# buffers it finds on a path, and every port must keep its own buffer. Repair sizes the cells
# behind them and buffers their nets instead.

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk_core { lappend core_flops $inst }
    clk_ring { lappend ring_flops $inst }
    default { utl::error FLW 903 "scan flop [$inst getName] has no clock port behind it" }
  }
}

# chains 0 to 15: vertical strips of equal count, each run south on its west half and back north
# on its east half, so that both ends lie near the scan pins on the north edge
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

set chains {}
set by_x [lsort -integer -index 1 [lmap flop $core_flops { list $flop {*}[center $flop] }]]
set count [llength $by_x]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains [order_strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
}
lappend chains [order_strip $ring_flops]

# stitch: scan_in[i] through a buffer to the first SI, QN to the next SI, the last QN through a
# buffer to scan_out[i], whose tie cell goes
for {set chain 0} {$chain < 17} {incr chain} {
  set flops [lindex $chains $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $in_net
  }
  lassign [center [lindex $flops 0]] x y
  set buffer [new_buffer "scan_in_buffer_$chain" BUFx2_ASAP7_75t_R $x $y]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $out_term disconnect
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  lassign [center [lindex $flops end]] x y
  set buffer [new_buffer "scan_out_buffer_$chain" BUFx2_ASAP7_75t_R $x $y]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_term connect $out_net
}

set lengths [lmap flops $chains { llength $flops }]
utl::info FLW 904 "scan chains stitched by location, lengths $lengths"

# scan_en tree
# Buffers that placement's repair already put on scan_en are taken out first.
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend ::enable_buffers $inst
      lappend sinks {*}[enable_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable [[$block findBTerm scan_en] getNet]
$enable setDoNotTouch 0
set ::enable_buffers {}
set sinks [enable_sinks $enable]
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $::enable_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL" && $net ne $enable} {
    odb::dbNet_destroy $net
  }
}

# groups of at most $size by halving along the longer side, so that no buffer drives a crowded tile
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set points {}
  foreach item $items {
    lappend points [list $item {*}[center [item_inst $item]]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]
}

proc item_inst {item} {
  if {[string match *ITerm* $item]} {
    return [$item getInst]
  }
  return $item
}

# one level of the tree: a buffer at the middle of each group, driving the group
proc buffer_level {items size master level} {
  set buffers {}
  set index 0
  foreach group [split_by_place $items $size] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign [center [item_inst $item]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set buffer [new_buffer "scan_en_l${level}_$index" $master [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set net [odb::dbNet_create [ord::get_db_block] "scan_en_l${level}_${index}_out"]
    [$buffer findITerm Y] connect $net
    lappend ::tree_parts $buffer $net
    foreach item $group {
      if {[string match *ITerm* $item]} {
        $item connect $net
      } else {
        [$item findITerm A] connect $net
      }
    }
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# leaves of 24 scan-enable pins at most, a level of 12, a level of 4, then pairs until the port
# drives 12 or fewer. The upper levels span up to half the die and cross the macros, so their
# buffers are stronger and drive fewer, nearer loads: with eight second-level loads each, one
# branch across the reorder buffer's macros reached 0.53 ns of slew against 0.32, and with four
# third-level loads one reached 0.34 ns.
set ::tree_parts {}
set level 0
set buffers [buffer_level $sinks 24 BUFx4_ASAP7_75t_R $level]
set leaf_count [llength $buffers]
while {[llength $buffers] > 12} {
  incr level
  if {$level == 1} {
    set buffers [buffer_level $buffers 12 BUFx8_ASAP7_75t_R $level]
  } elseif {$level == 2} {
    set buffers [buffer_level $buffers 4 BUFx12f_ASAP7_75t_R $level]
  } else {
    set buffers [buffer_level $buffers 2 BUFx12f_ASAP7_75t_R $level]
  }
}
foreach buffer $buffers {
  [$buffer findITerm A] connect $enable
}

# scan_en is a constant in both modes, so timing repair sees neither the tree's slew nor a reason
# to keep its buffers' sizes: the tree is left as built
foreach part $::tree_parts {
  $part setDoNotTouch 1
}
utl::info FLW 905 "scan_en tree: [expr {$level + 1}] levels, $leaf_count leaf buffers for [llength $sinks] pins, [llength $buffers] buffers on the port, [llength $::enable_buffers] earlier buffers removed"
