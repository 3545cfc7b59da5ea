# LAYER RESERVE
# M2 keeps the platform's reserve for pin access at the cells. Above it the
# congestion sits only at the SRAM edges in the rule channels, where about
# 520 pins a macro leave their M4 stubs into the 4:1 muxes; a reserve there
# would count as overflow what the detailed router reaches from the stubs
# themselves, so M3 to M6 keep none.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.0

# SRAM STACK GAPS
# The gap between the two SRAMs of a rule column lines up with the gap of the
# abutting column of the next group, so together they form a tunnel across
# the rule array from one channel to the other. Global routing filled it with
# through routes and left it over capacity on M2 (runs w-grt-5 and w-grt-6).
# Only the pins at the foot and head of the SRAMs need the gap, at the pin
# edge, so the rest of it is closed to M2 to M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set gaps 0
foreach lower $macros {
  foreach upper $macros {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {[$upper_box xMin] != [$lower_box xMin] || $gap <= 0 || $gap > 2 * $pin_reach} continue
    if {[$lower getOrient] eq "MY"} {
      set x0 [$lower_box xMin]
      set x1 [expr {[$lower_box xMax] - $pin_reach}]
    } else {
      set x0 [expr {[$lower_box xMin] + $pin_reach}]
      set x1 [$lower_box xMax]
    }
    set region [lmap value [list $x0 [$lower_box yMax] $x1 [$upper_box yMin]] { expr {double($value) / $dbu} }]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr gaps
  }
}
puts "global_route.tcl: $gaps gaps between stacked SRAMs closed to through routes"
