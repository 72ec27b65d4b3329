# pins from the floorplan script: south edge in the fabric neighbor's order, north edge for ring, clocks and test
source $::env(FLOORPLAN_DIR)/pins.tcl
