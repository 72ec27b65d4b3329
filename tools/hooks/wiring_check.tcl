# opens and dangling wires on the final database
set ::wiring_faults [check_wiring]
