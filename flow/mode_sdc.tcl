set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the reference pins of the port delays are chosen on the routed tree, so the written file needs
# no helper procedures
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc $::env(VIEWS_OUT)
