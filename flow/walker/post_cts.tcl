set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER LATENCY
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
if {![llength $latencies]} { error "post_cts.tcl: no register clock pins" }
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "post_cts: %d registers, mean clock arrival %.1f ps" [llength $latencies] $mean]

# SRAM CLOCKS
# The SRAMs get a small tree of their own from the output of the tree's root
# buffer: a hub buffer at the centre of the clock pins of each macro type
# in each half of the walker, then a buffer beside each clock pin. Clocked well ahead
# of the registers, the SRAMs meet their 50 ps input hold with few delay
# cells, and their read data gains the lead for the bank mux.
set port_net [[$block findBTerm clk] getNet]
set root_net ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} { error "post_cts.tcl: no root buffer behind the clk port" }

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [pin_centre [$inst findITerm clk]] x y
  set side [expr {$x < $middle ? "west" : "east"}]
  dict lappend groups [[$inst getMaster] getName]_$side $inst
}
set hub_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx6f_ASAP7_75t_L]
set index 0
dict for {macro srams} $groups {
  set sum_x 0
  set sum_y 0
  foreach sram $srams {
    lassign [pin_centre [$sram findITerm clk]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set hub [odb::dbInst_create $block $hub_master sram_clock_hub_$macro]
  set hub_net [odb::dbNet_create $block sram_clock_hub_net_$macro]
  $hub_net setSigType CLOCK
  [$hub findITerm A] connect $root_net
  [$hub findITerm Y] connect $hub_net
  $hub setLocation [expr {$sum_x / [llength $srams]}] [expr {$sum_y / [llength $srams]}]
  $hub setPlacementStatus PLACED
  foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [pin_centre $clock_pin] x y
    set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $hub_net
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation [expr {$x - round(3.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement

# TIMING REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "post_cts: %s clock at %.1f ps, %.1f ps ahead of the registers" [$inst getName] \
    $arrival [expr {$mean - $arrival}]]
}
repair_timing_helper
detailed_placement
check_placement -verbose
