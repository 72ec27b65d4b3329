foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(REPAIR_ODB)
read_sdc $::env(REPAIR_SDC)
source $::env(REPAIR_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# flops, clock gates and the weak cells stay as placed; the scan chains are already stitched
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]

# setup repair at placement: sizing, threshold swaps and buffering, then legal placement again
repair_timing -setup -setup_margin 5 -max_passes 200
source [file join [file dirname [info script]] port_padding.tcl]
detailed_placement
check_placement -verbose

# every supply shape must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(REPAIR_OUT)
