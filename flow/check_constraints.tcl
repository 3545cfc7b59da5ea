foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(RESULTS)/$::env(STAGE).odb
set mode $::env(MODE)
set failed 0

# NAMES
with_output_to_variable reading { read_sdc $::env(SDC) }
set unmatched [lsearch -all -inline -regexp [split $reading \n] {not found|does nothing|ERROR}]
if {[llength $unmatched]} {
  puts "FAIL $mode sdc: [llength $unmatched] constraints match nothing"
  foreach line $unmatched { puts "  $line" }
  set failed 1
} else {
  puts "check $mode sdc: every name matches"
}

# UNCONSTRAINED PATHS
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
  puts "FAIL $mode check_setup:"
  puts $setup
  set failed 1
} else {
  puts "check $mode check_setup: clean"
}

exit $failed
