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

# fillers of each threshold flavour in the gaps left by placement and repair, decaps first
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# wiring and rules on the final database
source $::env(STAGE_HOOKS)/wiring_check.tcl
puts "wiring faults: $::wiring_faults"
detailed_route -check_only -output_drc $::env(STAGE_REPORTS)/final_drc.rpt
check_antennas -report_file $::env(STAGE_REPORTS)/antenna.rpt

# faults that routing left are counted above; the hand-off parasitics are written in spite of them
extract_parasitics -allow_connection_faults -ext_model_file $::env(STAGE_PLATFORM)/rcx_patterns.rules
write_spef $::env(STAGE_RESULTS)/6_final.spef
# the report reads the written parasitics at each corner; the extraction alone leaves the timer
# without wires
read_spef -corner slow $::env(STAGE_RESULTS)/6_final.spef
read_spef -corner fast $::env(STAGE_RESULTS)/6_final.spef

# the port budgets again, from the clock arrivals on these wires
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_RESULTS)/6_final.odb
write_def $::env(STAGE_RESULTS)/6_final.def
write_verilog $::env(STAGE_RESULTS)/6_final.v
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(STAGE_RESULTS)/6_final_logic.v
write_sdc $::env(STAGE_RESULTS)/6_final.sdc
