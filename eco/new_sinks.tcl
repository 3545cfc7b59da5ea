# NEW SINKS AGAINST THE CREDIT COUNTERS
# One corner a session, with the signed-off wires: the clock arrival of each
# new register beside the credit counters that it steers.
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNER_NAME)
set record [open $::env(OUT) w]

set counters [get_cells -quiet {u_dispatcher.credit*}]
if {[llength $counters] == 0} { error "new_sinks.tcl: no credit counter" }
set counter_arrivals {}
foreach cell $counters {
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  lappend counter_arrivals [expr {[get_property $clock_pin arrival_min_rise]}]
}
set low [tcl::mathfunc::min {*}$counter_arrivals]
set high [tcl::mathfunc::max {*}$counter_arrivals]
puts $record [format "%s credit counters: %d registers, clock arrival %.1f to %.1f ps" $corner \
  [llength $counters] $low $high]

set names [split [string trim $::env(SINKS)] " "]
if {[llength $names] == 0} { error "new_sinks.tcl: no new register named" }
foreach name $names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "new_sinks.tcl: no register $name" }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  set value [expr {[get_property $clock_pin arrival_min_rise]}]
  puts $record [format "%s %s on %s: arrival %.1f ps, %+.1f to %+.1f ps from the credit counters" $corner \
    $name $net $value [expr {$value - $high}] [expr {$value - $low}]]
}
close $record
