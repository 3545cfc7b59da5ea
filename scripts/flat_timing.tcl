set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set reports $::env(REPORTS)
set name $mode.$corner
set effective $::env(TOP_TIMING)/$mode/$corner/effective.sdc
foreach file [list $::env(TOP_NETLIST) $::env(WALKER_NETLIST) $::env(TOP_SPEF) $::env(WALKER_SPEF) \
    $::env(TOP_REPORT) $::env(SDC) $effective] {
  if {![file exists $file]} { error "flat_timing.tcl: no file $file" }
}

# HIERARCHY
# The walker is linked as its own routed netlist, so its Liberty views are
# never read. It comes after the top's netlist, where it may stand as an
# empty module.
foreach library $::env(LIBS) { read_liberty $library }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(WALKER_NETLIST)
link_design -hier sukhona_fc

set walkers [get_cells * -filter "ref_name == walker"]
if {[llength $walkers] != 6} { error "flat_timing.tcl: [llength $walkers] walker copies in the top, not 6" }
foreach walker $walkers {
  if {![llength [get_cells [get_full_name $walker]/*]]} {
    error "flat_timing.tcl: [get_full_name $walker] holds no cells, so the walker was not linked as its netlist"
  }
}

# PARASITICS
# The SPEF is read again after the SDC, because port loads set after it are
# timed wrongly until then.
proc read_parasitics {walkers} {
  read_spef $::env(TOP_SPEF)
  foreach walker $walkers { read_spef -path [get_full_name $walker] $::env(WALKER_SPEF) }
}

read_parasitics $walkers

# Every driver whose net has a load must carry extracted wires. A driver with
# no net, or whose net has no load and no port, has no wire to extract: the
# synthesised walker holds a few full adders whose carry output is left open.
# These are named in the log and set aside; any other unannotated driver
# stops the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing.tcl: unparsed annotation report: $annotation"
}
set listed {}
set section ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
  } elseif {$line ne "" && $section ne ""} {
    if {![llength [get_pins -quiet $line]] && ![llength [get_ports -quiet $line]]} {
      error "flat_timing.tcl: unparsed line in the annotation report: $line"
    }
    lappend listed $section $line
  }
}
if {[llength $listed] / 2 != $unannotated + $partial} {
  error "flat_timing.tcl: the annotation report lists [expr {[llength $listed] / 2}] drivers, not [expr {$unannotated + $partial}]"
}
set open {}
set missing {}
foreach {section driver} $listed {
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $driver]]}]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "none" && ![llength $loads]} {
    lappend open $driver
  } else {
    lappend missing "$driver ($section)"
  }
}
puts "flat $mode $corner: [llength $open] drivers without a load and without wires set aside: [join $open {, }]"
if {[llength $missing]} {
  error "flat_timing.tcl: [llength $missing] loaded drivers without parasitics or with only some: [join [lrange $missing 0 19] {, }]"
}

# PORT REFERENCE
# The top's ports count from the register that the top's own sign-off run
# took as nearest its mean clock arrival. Over the flat session the walkers'
# registers would move that mean.
set channel [open $effective]
set constraints [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $constraints]]
if {[llength $references] != 1} {
  error "flat_timing.tcl: [llength $references] reference registers in $effective, not one"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> ::port_reference
puts "flat $mode $corner: ports count from $::port_reference, as in the top's own run"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The walker's own derates on its SRAMs, which have a typical view only. The
# top's SDC sees them only inside the walker's timing model.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# The top's false path to the walker scan inputs in functional mode ends at
# the walker pins, which are no endpoints in a flat netlist. The same paths
# are cut where they cross those pins.
if {$mode eq "func"} {
  set_false_path -through [get_pins -of_objects $walkers -filter "name =~ scan_in*"]
}

read_parasitics $walkers

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  $setup [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  $hold [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.hold.rpt

# Against the top's own sign-off, which times the walkers by their views
set report [open $::env(TOP_REPORT)]
set text [read $report]
close $report
set compared {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> figure]} {
    error "flat_timing.tcl: no figure $key in $::env(TOP_REPORT)"
  }
  set flat [set $check]
  lappend compared [format "%s %.1f against %.1f ps (%+.1f)" $check $flat [expr {$figure * 1000}] \
    [expr {$flat - $figure * 1000}]]
}
puts "flat $mode $corner against the top's sign-off: [join $compared {, }]"

# PATHS ACROSS THE WALKER BOUNDARY
set boundary [get_pins -of_objects $walkers -filter "name != clk"]
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -through $boundary -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/$name.crossing_$check.rpt
  foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack] {
    puts [format "crossing %s %s %s: %.1f ps from %s to %s" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# PORT REGISTER CLOCKS
# For each copy, the clock arrival at the walker registers behind its request
# pins and at its response pins, and at the top's spine, dispatch and merge
# registers on the other end of those paths. Skew is the difference of their
# means, positive where the walker is clocked later.
proc register_clocks {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
      lappend found [get_full_name $clock]
    }
  }
  return [lsort -unique $found]
}

proc arrivals {names} {
  set times [lmap name $names {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
  }]
  if {![llength $times]} { return {} }
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

foreach walker $walkers {
  set copy [get_full_name $walker]
  set requests [get_pins -of_objects $walker -filter "name =~ req_* || name == rst_n"]
  set responses [get_pins -of_objects $walker -filter "name =~ resp_*"]
  set inside [register_clocks [concat [get_fanout -from $requests -endpoints_only] \
    [get_fanin -to $responses -startpoints_only]]]
  set outside [register_clocks [concat [get_fanin -to $requests -startpoints_only] \
    [get_fanout -from $responses -endpoints_only]]]
  set walker_clock [arrivals $inside]
  set top_clock [arrivals $outside]
  if {![llength $walker_clock] || ![llength $top_clock]} {
    error "flat_timing.tcl: no port registers found on both sides of $copy"
  }
  lassign $walker_clock walker_count walker_mean walker_low walker_high
  lassign $top_clock top_count top_mean top_low top_high
  puts [format "clock %s %s %s: %d walker port registers at %.1f ps (%.1f to %.1f),\
    %d top registers at %.1f ps (%.1f to %.1f), skew %+.1f ps" $mode $corner $copy \
    $walker_count $walker_mean $walker_low $walker_high $top_count $top_mean $top_low $top_high \
    [expr {$walker_mean - $top_mean}]]
}

# VERDICT
# Every path is judged, those from and to the top's ports among them. The
# worst path between registers alone is given beside it.
set between {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "flat_timing.tcl: no $check path between registers" }
  dict set between $check [get_property [lindex $paths 0] slack]
}
puts [format "flat %s %s between registers: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [dict get $between setup] [dict get $between hold]]
set missed {}
if {$setup < 0} { lappend missed setup }
if {$hold < 0} { lappend missed hold }
if {[llength $missed]} {
  puts "flat_timing.tcl: $mode $corner misses [join $missed { and }]"
  exit 1
}
