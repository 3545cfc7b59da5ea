# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps of the standard cells follow the walker's
# grid in the spine and the channels. M7 crosses everything, the walkers too,
# at one strap of each net every 5.4 um, because at twice that pitch each
# walker's current reached its pins over too few M7 straps and the top read
# 1.84% of drop (run t-signoff-1). M8 and M9 form the mesh under the bumps. The M9 straps are the supply
# pins, and each bump sits on a strap of its own rail.
source $::env(GRID_TCL)
lassign $bump_origin bump_x bump_y
set mesh_pitch 8.0
set mesh_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {fmod($bump_y, $mesh_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {fmod($bump_x, $mesh_pitch)}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 are known
# to fail sign-off, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# WALKER GRID
# The M7 straps drop onto the M6 supply pins of each walker.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
define_pdn_grid -name walker -voltage_domains CORE -macro -cells $blocks -halo 2.0
add_pdn_connect -grid walker -layers {M6 M7} -cut_pitch 0.078
