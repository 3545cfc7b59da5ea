# FIRST PLACEMENT
# Every pin is fixed, so the flow skips this placement, and the stitch needs
# places. The next placement starts afresh with the chains in the netlist.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Where the grade asks for them, the spare clusters join ahead of the chains.
if {[info exists ::env(SPARES_TCL)]} { source $::env(SPARES_TCL) }

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN HEADS
# In the RTL, top chain k leaves a walker on the pin that drives scan_out[k].
# That pin is the head of the chain's own segment, and its place orders the
# chains from north to south.
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { error "scan_stitch.tcl: no port scan_out\[$chain\]" }
  set head ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set head $iterm }
  }
  if {$head eq ""} { error "scan_stitch.tcl: nothing drives scan_out\[$chain\]" }
  lassign [centre $head] x y
  lappend heads [list $y $x $chain $head]
}
set heads [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $heads]]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $y $x $inst]
  }
}
if {[llength $flops] < $chains} { error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains" }
set flops [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $flops]]

# SEGMENTS
# The top's flops are cut into bands of equal count from the north down, and
# each band goes to the next chain, so that the far walkers' chains take the
# spine stage and row 1 takes the flops under the pins. Within its band a
# segment sweeps strips 8 um wide, alternately down and up, and a buffer after
# its last flop drives the port.
set strip [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set total [llength $flops]
set band 0
foreach entry $heads {
  lassign $entry head_y head_x chain head
  set first [expr {$band * $total / $chains}]
  set last [expr {($band + 1) * $total / $chains - 1}]
  set members [lmap flop [lrange $flops $first $last] { lindex $flop 2 }]
  set keyed {}
  foreach flop $members {
    lassign [centre $flop] x y
    lappend keyed [list [expr {$x / $strip}] $y $flop]
  }
  set order {}
  set downward 1
  set current ""
  set column_flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $keyed]] {
    lassign $item column y flop
    if {$column ne $current && $current ne ""} {
      lappend order {*}[expr {$downward ? $column_flops : [lreverse $column_flops]}]
      set downward [expr {!$downward}]
      set column_flops {}
    }
    set current $column
    lappend column_flops $flop
  }
  lappend order {*}[expr {$downward ? $column_flops : [lreverse $column_flops]}]

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block "scan_head_$chain"]
  $head disconnect
  $head connect $previous
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[centre [lindex $order end]]
  $driver setPlacementStatus PLACED
  puts "scan_stitch.tcl: chain $chain leaves [[$head getInst] getName]/[[$head getMTerm] getName] through [llength $order] flops"
  incr band
}

global_connect
