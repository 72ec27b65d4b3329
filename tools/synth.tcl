set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: cells first, since the first sets the units, then the SRAMs
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written, same polarity, for sign-off's register pairing and the scan swap
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

read_rtl -undefined fixed -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/$::env(SYNTH_TOP).v
