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
# pins, and each bump sits on a strap of its own rail, so the M9 pitch must
# keep both rails' bumps on strap centres (8 um does). Strap sizes above M6
# can be set from the environment, for a grade that draws more current. The
# deck allows M8 and M9 straps of at most 2 um, at least 1 um apart, and M7
# straps of at most 0.64 um in odd multiples of 32 nm.
proc strap_size {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set m7_width [strap_size PDN_M7_WIDTH 0.544]
set m7_pitch [strap_size PDN_M7_PITCH 5.4]
set m8_width [strap_size PDN_M8_WIDTH 1.6]
set m8_pitch [strap_size PDN_M8_PITCH 8.0]
set m9_width [strap_size PDN_M9_WIDTH 1.6]
set m9_pitch [strap_size PDN_M9_PITCH 8.0]

source $::env(GRID_TCL)
lassign $bump_origin bump_x bump_y
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod($bump_y, $m8_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {fmod($bump_x, $m9_pitch)}] -starts_with POWER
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
