foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(RESULTS)/$::env(STAGE).odb
read_sdc $::env(SDC)

# Wires are estimated from the placement, and clocks are still ideal.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE)
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.electrical.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "%s slow: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
