# PIN ORDER
# All pins sit on the west edge, from south to north in this order, each bus
# from bit 0 up.
set order {
  clk rst_n req_valid req_kind req_addr req_word req_epoch req_tag req_data
  resp_valid resp_data resp_init_done scan_en scan_in scan_out
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit]} { set base $name }
  if {$base ni $order} { error "pins.tcl: port $name has no place in the pin order" }
  dict lappend bits $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

set pins {}
foreach base $order {
  if {![dict exists $bits $base]} { error "pins.tcl: the design has no port $base" }
  foreach entry [lsort -integer -index 0 [dict get $bits $base]] { lappend pins [lindex $entry 1] }
}

# PLACEMENT
# Pins are spread evenly over the edge on M4 tracks, 2 um clear of the corners.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu)}]
set south [expr {[$die yMin] / double($dbu) + 2.0}]
set north [expr {[$die yMax] / double($dbu) - 2.0}]
set step [expr {($north - $south) / ([llength $pins] - 1)}]
set track_pitch 0.048
set track_offset 0.012

set index 0
foreach name $pins {
  set y [expr {$south + $index * $step}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list $west $y] -force_to_die_boundary
  incr index
}
