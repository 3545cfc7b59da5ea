# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output.
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(WALKER_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# WIRES AND CLOCK
# A routed walker is extracted, an unrouted one estimated from placement.
# Once the walker has its tree the clock is propagated, so that every arc of
# the model carries the tree's insertion delay. Before the tree the clock
# stays ideal, with no latency.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(VIEW)].spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} { set tree 0 }
}
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}
puts "walker_views.tcl: [expr {$routed ? "extracted" : "estimated"}] wires, [expr {$tree ? "propagated" : "ideal"}] clock"

write_timing_model -library_name walker_$::env(CORNER_NAME) -cell_name walker $::env(VIEW)
if {[info exists ::env(LEF)]} {
  source flow/views/supply_pins.tcl
  keep_supply_pins_on M6
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
