source [file join [file dirname [info script]] slack.tcl]

# OVERFLOW
# An incremental pass with no edits writes the congestion report only where
# some gcell is still over its capacity, and detailed routing waits for none.
set report $::env(REPORTS_DIR)/congestion_left.rpt
file delete $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report
set overflow 0
if {[file exists $report]} {
  set channel [open $report]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "route_gate.tcl: $overflow gcells over capacity"

# TIMING
# Detailed routing starts only where setup and hold on the global routes are
# met or nearly so at both corners, because repair after it costs another
# detailed route.
set floors [dict create max $::env(ROUTE_SETUP_FLOOR) min $::env(ROUTE_HOLD_FLOOR)]
estimate_parasitics -global_routing
set missed {}
if {$overflow} { lappend missed "$overflow gcells over capacity" }
foreach corner {slow fast} {
  foreach {check name} {max setup min hold} {
    set slack [worst_slack $corner $check]
    puts [format "route_gate.tcl: %s %s WNS %.1f ps, TNS %.1f ps (floor %s ps)" $corner $name $slack \
      [total_negative_slack $corner $check] [dict get $floors $check]]
    if {$slack < [dict get $floors $check]} { lappend missed "$corner $name" }
  }
}
if {[llength $missed]} {
  error "route_gate.tcl: no detailed routing from this global route: [join $missed {, }]"
}
