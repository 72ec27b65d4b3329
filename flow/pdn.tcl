source $::env(FLOORPLAN_DIR)/plan.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M7 (vertical) and M6 (horizontal), each net about every 10 um
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$plan_grid_pitch / 2 - 0.544}] -pitch $plan_grid_pitch \
  -offset $plan_m7_offset -snap_to_grid

# narrow M5 connectors between the M7 straps take the rails up past the M6 straps, under
# which no via stack from M2 to M7 fits
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$plan_grid_pitch / 2 - 0.12}] -pitch $plan_grid_pitch \
  -offset $plan_m5_offset -snap_to_grid

# M6 runs along the rails, so each strap is centred on a rail of its own net (VSS at 0.54 k,
# VDD at 0.27 + 0.54 k) and kept to 0.288 um; the rails of the other net then keep room for
# their via stacks up to M7.
set rail_pitch 0.54
set half_strap 0.144
set strap_pitch [expr {19 * $rail_pitch}]
set band_rows [expr {int(ceil($plan_south_band / $rail_pitch))}]

# one M6 pair over the south band, so that the pin buses leave it with few crossings
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch [expr {28 * $rail_pitch}] -number_of_straps 1 \
  -offset [expr {6 * $rail_pitch - $half_strap}] -spacing [expr {13 * $rail_pitch + 0.27 - 2 * $half_strap}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch \
  -offset [expr {($band_rows + 4) * $rail_pitch - $half_strap}] -spacing [expr {9 * $rail_pitch + 0.27 - 2 * $half_strap}]

# V6 cuts at least 0.078 um apart, which the sign-off deck wants and pdngen's default misses
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins run along M4: M5 straps over each macro cross them and the M6 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.38 -pitch 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
