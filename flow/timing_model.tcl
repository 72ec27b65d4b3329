set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the port budgets count from the mean clock arrival on these wires
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name jtx_slice_$::env(VIEWS_CORNER) -cell_name jtx_slice $::env(VIEWS_OUT)

# leakage of the whole block, which the model leaves out
report_power -digits 6
