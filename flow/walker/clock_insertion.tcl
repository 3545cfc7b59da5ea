# One corner a session, so that each corner's latency is its own.
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(WALKER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing

# PORT REGISTERS
# The request registers behind the req_ pins and the response registers at
# the resp_ pins, whose clock the top's spine registers must meet.
set clock_pins {}
foreach pin [get_fanin -to [get_ports resp_*] -startpoints_only] {
  if {[get_property $pin is_register_clock]} { lappend clock_pins [get_full_name $pin] }
}
foreach pin [get_fanout -from [get_ports {req_* rst_n}] -endpoints_only] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
  foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
    lappend clock_pins [get_full_name $clock_pin]
  }
}
set arrivals {}
foreach name [lsort -unique $clock_pins] {
  set pin [get_pins $name]
  lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
if {[llength $arrivals] < 100} { error "clock_insertion.tcl: only [llength $arrivals] port registers found" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set out [open $::env(OUT) w]
puts $out [format "%s %.1f %.1f %.1f %d" $::env(CORNER_NAME) $mean $low $high [llength $arrivals]]
close $out
puts [format "port registers at %s: %d, clock arrival mean %.1f ps, %.1f to %.1f" \
  $::env(CORNER_NAME) [llength $arrivals] $mean $low $high]
