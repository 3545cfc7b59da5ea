source [file join [file dirname [info script]] slack.tcl]

# ROUTED DESIGN
# The typical corner joins where its hold is judged apart from the fast one.
set corners {slow fast}
if {[info exists ::env(TYPICAL_LIBS)]} { set corners {slow typical fast} }
define_corners {*}$corners
foreach library $::env(SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIBS) { read_liberty -corner fast $library }
if {"typical" in $corners} {
  foreach library $::env(TYPICAL_LIBS) { read_liberty -corner typical $library }
}
read_db $::env(ROUTED_DB)
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers reserve} $::env(LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layers $reserve
}
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(REPORTS)/eco.spef

# Each corner reads the extracted wires of its own, since a single read
# leaves the fast corner's hold a few ps off.
proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $::corners { read_spef -corner $corner $spef }
}

proc timing_summary {label} {
  foreach corner $::corners {
    foreach {check name} {max setup min hold} {
      puts [format "eco.tcl: %s %s %s WNS %.1f ps, TNS %.1f ps" $label $corner $name \
        [worst_slack $corner $check] [total_negative_slack $corner $check]]
    }
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts "eco.tcl: $label [regexp -all {VIOLATED} $text] slew, load and fanout violations"
}

# The connections of each net, with the master and place of every cell on
# it, so that a net counts as touched when any of these changed.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

extract $rules $spef

# Where the level's own constraints are given, they are read again on the
# extracted wires, so that the port budgets count from the mean clock
# arrival as the sign-off run finds it, and not from the reference register
# that the clock tree stage wrote into the flow's copy.
if {[info exists ::env(LEVEL_SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}
timing_summary routed
set before [net_shapes]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set kept [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]" }
}

# REPAIR
# Slew and load first, then setup and hold at both corners. Logic and pins
# stay as routed, and no cell is moved for timing alone.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_cell_moves

# Only new and resized cells are legalized: every cell that kept its master
# and place is locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# FILL
# Decap and filler cells take every free site before the detailed route, so
# that the router sees the decaps' metal. Wide cells come first, which keeps
# the count of fill cells in the spine and the channels low, and each gap is
# filled in the threshold of its neighbours.
set fill {}
foreach threshold {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fill
global_connect

# ROUTING OF TOUCHED NETS
set touched {}
dict for {name pins} [net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco.tcl: [llength $touched] nets touched"
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
puts "eco.tcl: [detailed_route_num_drvs] routing violations"

# ECO DATABASE
global_connect
write_db $::env(ECO_DB)
write_sdc -no_timestamp $::env(ECO_SDC)
write_def $::env(ECO_DEF)

extract $rules $spef
timing_summary eco
