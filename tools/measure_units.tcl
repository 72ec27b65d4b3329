set out $::env(MEASURE_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries and register policy as in synth.tcl
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

set_design_rules -same_polarity -keep_tap_names {*}$::env(MEASURE_RULES)
set_register_policy keep
if {$::env(MEASURE_KEEP_REGISTERS)} {
  set_keep_registers
}

# units stay as modules so that each cell can be counted against one of them; none for a flat run
if {$::env(MEASURE_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(MEASURE_UNITS)
}

read_rtl -undefined fixed -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) {*}$::env(MEASURE_OPTIONS)

report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/$::env(SYNTH_TOP).v
write_netlist -flat -paths $out/$::env(SYNTH_TOP)_flat.v
write_register_record -flat -stored $out/registers.txt
