# One corner a session, as the sign-off run times them.
set corner [expr {[info exists ::env(CORNER_NAME)] ? $::env(CORNER_NAME) : "slow"}]
set libraries [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : $::env(SLOW_LIBS)}]
foreach library $libraries { read_liberty $library }
read_db $::env(RESULTS)/$::env(STAGE).odb

# Once the tree is built, the port budgets count from the registers' mean
# clock arrival, and clocks are propagated.
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$tree} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# Wires are estimated from the placement, or from the global routes where
# the stage has them.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
  read_guides $::env(RESULTS)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set mode $::env(MODE)
set reports $::env(REPORTS)
set name $mode.$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui $hold] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
