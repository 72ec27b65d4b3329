# macros from the floorplan script, R0 or MY only
source $::env(FLOORPLAN_DIR)/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source $::env(JTX_ROOT)/flow/scan_swap.tcl
