# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4
# and above, so the estimate takes M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The flow sources this file inside a procedure, so the procedures below find
# the block for themselves. A net never takes the name of an instance, which
# would make a SPEF reader take its nodes for pins of that instance.
proc microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [microns $x] [microns $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# REGIONS
# The placement regions have held the top's logic in the spine, and their
# members keep their places from here on. The legalizer keeps every cell that
# is not a member out of a region, so the tree, delay and repair buffers of
# the later stages would be pushed into the channels beside the pins, which
# crowds them. The regions are therefore removed before the tree is built.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  puts "cts.tcl: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# The port buffers came after the regions and were pushed out of them into
# the channel under the walkers, so that the rx wires ran sideways into the
# corner of the spine. Each one goes back under its pin, and the placer
# legalizes them with the rest after the tree. They take the first three
# rows in turn, which begin one row height above the die edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2}] \
    [expr {(1 + $moved % 3) * $row_height}]
  incr moved
}
puts "cts.tcl: $moved port buffers placed under their pins"

# WALKERS OFF THE TREE
# Each walker has its own tree behind its clk pin. Left on the net, the tree
# builder would put the six pins on a macro tree of their own, so they are
# taken off here and hung on the trunk after the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set ::walker_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "cts.tcl: [$inst getName]/clk is not on the clock net" }
  $pin disconnect
  dict lappend ::walker_rows [[$inst getBBox] yMin] [$inst getName]
}
set row_bases [lsort -integer [dict keys $::walker_rows]]
if {[llength $row_bases] != 3} { error "cts.tcl: walkers stand in [llength $row_bases] rows, not 3" }
set registers [$clock_net getITerms]

# TRUNK
# clk enters at the middle of the south edge. The trunk climbs the centre
# line of the spine with a buffer at the height of each row's walker clk pins,
# and a repeater halfway between rows keeps its wires under 100 um.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]

set ::trunk_nets {}
set input $clock_net
set previous_y 0.0
set row 0
foreach base $row_bases {
  incr row
  set first [$block findInst [lindex [dict get $::walker_rows $base] 0]]
  set pin_y [expr {[[[$first findITerm clk] getBBox] yMin] / double($dbu)}]
  if {$row == 1} {
    set pin_y 1.0
  } else {
    set repeater_y [expr {($previous_y + $pin_y) / 2.0}]
    set input [clock_buffer clk_trunk_repeater_$row $trunk_master $input $trunk_x $repeater_y]
  }
  set input [clock_buffer clk_trunk_$row $trunk_master $input $trunk_x $pin_y]
  dict set ::trunk_nets $row [$input getName]
  set previous_y $pin_y
}

# ROW TAPS
# Every register of the top goes to the tap of the walker row that it lies
# beside. Row 3 holds none of the top's own registers, only the spare flops
# of the grade with spares, so without them its trunk serves only the
# walkers.
set tops [dict create]
foreach iterm $registers {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set row 1
  foreach base [lrange $row_bases 1 end] {
    if {$y >= $base} { incr row }
  }
  dict lappend tops $row $iterm
}
set ::tap_nets {}
set ::row_registers {}
dict for {row sinks} $tops {
  set trunk [$block findNet [dict get $::trunk_nets $row]]
  set driver [lindex [$trunk getITerms] 0]
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [[$driver getInst] getLocation] x y
  set tap [clock_buffer clk_tap_$row $tap_master $trunk [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
    dict lappend ::row_registers $row "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend ::tap_nets [$tap getName]
  puts "cts.tcl: row $row tap [$tap getName] drives [llength $sinks] registers"
}
if {[llength [$clock_net getITerms]] != 1} { error "cts.tcl: clk still drives more than the trunk" }

# The tree builder builds only below the taps, so that the trunk stays as
# drawn here.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::tap_nets]]
global_connect
