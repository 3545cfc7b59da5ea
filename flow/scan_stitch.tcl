# SPARE CELLS
# Where the grade asks for them, the spare clusters join ahead of the chains.
if {[info exists ::env(SPARES_TCL)]} { source $::env(SPARES_TCL) }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(8.0 * $dbu)}]

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in strips of x, each strip swept in y, the sweeps alternating up and
# down; the strips go west to east or east to west.
proc sweep {flops strip eastward} {
  set strips {}
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    dict lappend strips [expr {$x / $strip}] [list $y $flop]
  }
  set columns [lsort -integer [dict keys $strips]]
  if {!$eastward} { set columns [lreverse $columns] }
  set ordered {}
  set upward 1
  foreach column $columns {
    set members [lsort -integer -index 0 [dict get $strips $column]]
    if {!$upward} { set members [lreverse $members] }
    foreach member $members { lappend ordered [lindex $member 1] }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [instance_centre $inst] x y
    lappend flops [list $y $x $inst]
  }
}
if {[llength $flops] < $chains} { error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains" }
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# CHAINS
# The flops are cut by height into bands of equal count, one chain a band. In
# each band the chain runs east through the lower half and back west through
# the upper half, so that it starts and ends near the scan pins on the west
# edge.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
  set half [expr {[llength $band] / 2}]
  set order [concat [sweep [lrange $band 0 [expr {$half - 1}]] $strip 1] \
    [sweep [lrange $band $half end] $strip 0]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: the tie goes, and a buffer from the last flop
  # drives the port.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[instance_centre [lindex $order end]]
  $driver setPlacementStatus PLACED
  puts "scan_stitch.tcl: chain $chain holds [llength $order] flops"
}

# SCAN ENABLE TREE
# Timing-driven placement buffers scan_en, since the flow's SDC leaves it free.
# Where a net still drives more SE pins than a cluster holds, its SE pins are
# split into clusters by place, each behind a buffer at its centre.
set cluster_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set cluster_size 48
set enable_nets {}
foreach entry $flops {
  set iterm [[lindex $entry 2] findITerm SE]
  lassign [instance_centre [lindex $entry 2]] x y
  dict lappend enable_nets [[$iterm getNet] getName] [list $x $y $iterm]
}
set cluster 0
dict for {name sinks} $enable_nets {
  if {[llength $sinks] <= $cluster_size} continue
  set enable_net [$block findNet $name]
  set groups [expr {([llength $sinks] + $cluster_size - 1) / $cluster_size}]
  set columns [expr {max(1, int(sqrt($groups)))}]
  set per_column [expr {([llength $sinks] + $columns - 1) / $columns}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set slice [lsort -integer -index 1 $slice]
    for {set start 0} {$start < [llength $slice]} {incr start $cluster_size} {
      set members [lrange $slice $start [expr {$start + $cluster_size - 1}]]
      set net [odb::dbNet_create $block "scan_en_cluster_$cluster"]
      set driver [odb::dbInst_create $block $cluster_buffer "scan_en_buffer_$cluster"]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$driver findITerm A] connect $enable_net
      [$driver findITerm Y] connect $net
      $driver setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $driver setPlacementStatus PLACED
      incr cluster
    }
  }
}
puts "scan_stitch.tcl: SE pins on [dict size $enable_nets] nets, $cluster cluster buffers added"

global_connect
