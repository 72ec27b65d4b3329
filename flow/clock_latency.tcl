foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)

# the latencies are the tree's own, without the derates that the constraints set for slack
unset_timing_derate

# every clock net must have its wires from the file
set block [ord::get_db_block]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set bare_clock_nets {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  incr unannotated
  set term [$block findITerm $driver]
  if {$term eq "NULL"} {
    set term [$block findBTerm $driver]
  }
  if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
    lappend bare_clock_nets [[$term getNet] getName]
  }
}
if {[llength $bare_clock_nets] > 0} {
  error "clock nets without parasitics in $::env(FIGURES_SPEF): [lrange $bare_clock_nets 0 4]"
}

# clock pins of the macros, by the clock that reaches them
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin [sta::db_to_sta_pin $term]
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

proc latency_line {label pins} {
  if {[llength $pins] == 0} {
    return "$label pins=0"
  }
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e4} {
      error "no clock arrival at [get_full_name $pin]: $arrival"
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%s pins=%d min_ps=%.1f max_ps=%.1f mean_ps=%.1f skew_ps=%.1f" \
    $label [llength $pins] $low $high $mean [expr {$high - $low}]]
}

# late arrival of the rising edge at each clock pin, flops and macros apart
set corner $::env(FIGURES_CORNER)
set lines [list "parasitics_$corner file=$::env(FIGURES_SPEF) unannotated_drivers=$unannotated clock_nets_unannotated=0"]
set clocked_macro_pins 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  if {[llength $flops] == 0} {
    error "no flop clock pins on $name"
  }
  set macros {}
  foreach pin $macro_pins {
    if {$name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      lappend macros $pin
    }
  }
  incr clocked_macro_pins [llength $macros]
  lappend lines [latency_line "latency_${corner}_${name}_flops" $flops]
  lappend lines [latency_line "latency_${corner}_${name}_macros" $macros]
}
if {$clocked_macro_pins != [llength $macro_pins]} {
  error "[llength $macro_pins] macro clock pins, of which $clocked_macro_pins are clocked"
}

set report [open $::env(FIGURES_OUT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
