source $::env(FLOORPLAN_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers, held through the timing-driven placement's buffer removal
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend port_buffers $inst
    $inst setDoNotTouch 1
  }
}

# south band: port registers and their buffers alone
proc is_register {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

# the register behind a pin, through its buffer and up to two gates of small fan-out
proc port_cells {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set beyond {}
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next ne "NULL" && $next ne $net && [$next getSigType] ni {POWER GROUND}
          && [llength [$next getITerms]] <= 4 && [llength [$next getBTerms]] == 0} {
        lappend beyond {*}[port_cells $next [expr {$depth - 1}]]
      }
    }
    if {[llength $beyond]} {
      lappend found $inst {*}$beyond
    }
  }
  return $found
}

set band_top [expr {int(([lindex $plan_core 1] + $plan_south_band) * $dbu)}]
set members [dict create]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [[$pin getBBox] yMin] > [expr {int([lindex $plan_core 1] * $dbu)}]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach inst [port_cells $net 3] {
    dict set members [$inst getName] $inst
  }
}

set region [odb::dbRegion_create $block south_band]
odb::dbBox_create $region [expr {int([lindex $plan_core 0] * $dbu)}] [expr {int([lindex $plan_core 1] * $dbu)}] \
  [expr {int([lindex $plan_core 2] * $dbu)}] $band_top
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region port_registers]
dict for {name inst} $members {
  $group addInst $inst
}
utl::info FLW 902 "south band: [dict size $members] port registers and buffers, [llength $port_buffers] port buffers in all"

# scan_en waits for its own tree after the first placement
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
