proc fail {message} {
  error "congestion_map.tcl: $message"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# RULE CHANNELS
# A rule channel lies between a mirrored rule SRAM column and the unmirrored
# column east of it, from the foot of the columns to the die edge.
proc rule_channels {block} {
  set widest [expr {25 * [$block getDbUnitsPerMicron]}]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    lappend columns [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax]]
  }
  set channels [dict create]
  foreach west $columns {
    lassign $west west_orient west_x0 west_y0 west_x1
    if {$west_orient ne "MY"} continue
    foreach east $columns {
      lassign $east east_orient east_x0 east_y0
      set gap [expr {$east_x0 - $west_x1}]
      if {$east_orient ne "R0" || $gap <= 0 || $gap > $widest} continue
      set key [list $west_x1 $east_x0]
      set foot [expr {min($west_y0, $east_y0)}]
      if {[dict exists $channels $key]} {
        set foot [expr {min($foot, [dict get $channels $key])}]
      }
      dict set channels $key $foot
    }
  }
  set top [[$block getDieArea] yMax]
  set result {}
  foreach key [lsort -integer -index 0 [dict keys $channels]] {
    lassign $key x0 x1
    lappend result [list $x0 [dict get $channels $key] $x1 $top]
  }
  return $result
}

proc read_grid {grid layers} {
  set values [dict create]
  foreach layer $layers {
    set name [$layer getName]
    for {set column 0} {$column < [llength [$grid getGridX]]} {incr column} {
      for {set row 0} {$row < [llength [$grid getGridY]]} {incr row} {
        set capacity [expr {int([$grid getCapacity $layer $column $row])}]
        set usage [expr {int([$grid getUsage $layer $column $row])}]
        if {$capacity || $usage} {
          dict set values [list $name $column $row] [list $capacity $usage]
        }
      }
    }
  }
  return $values
}

# Only the router reads its own database, and it draws no pictures. So its
# session (DB given) writes the map, a DEF and the report, and the heat map is
# drawn from the map and the DEF in a session of its own.
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "$::env(DB) has no gcell grid"
  }
  set layers {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers $layer }
  }
  set x_lines [$grid getGridX]
  set y_lines [$grid getGridY]
  set routed [read_grid $grid $layers]
  write_def $::env(DEF)

  # TRACKS WITHOUT NETS
  # The database counts as used both the wires and the tracks that adjustments
  # and obstructions remove. A route of no net under the flow's own adjustments
  # gives the removed tracks alone, so the map and the report can give the
  # router's capacity and its wires, as its congestion report does.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(ADJUSTMENTS)
  suppress_message GRT 280
  global_route -skip_large_fanout_nets 0 -allow_congestion
  set grid [$block getGCellGrid]
  if {[$grid getGridX] ne $x_lines || [$grid getGridY] ne $y_lines} {
    fail "the route without nets has a gcell grid other than that of $::env(DB)"
  }
  set removed [read_grid $grid $layers]

  # GCELL MAP
  set die [$block getDieArea]
  set x_ends [concat [lrange $x_lines 1 end] [list [$die xMax]]]
  set y_ends [concat [lrange $y_lines 1 end] [list [$die yMax]]]
  set channels [rule_channels $block]
  if {![llength $channels]} {
    fail "no rule channel between facing rule SRAM columns"
  }
  set map [open $::env(MAP) w]
  puts $map "layer,column,row,capacity,usage"
  set totals [dict create]
  set cells [dict create]
  set wires 0
  dict for {key value} $routed {
    lassign $key name column row
    lassign $value tracks used
    set bare_tracks 0
    set blocked 0
    if {[dict exists $removed $key]} {
      lassign [dict get $removed $key] bare_tracks blocked
    }
    if {$blocked > $used} {
      fail "the route without nets removes more tracks than $::env(DB) counts as used at $key"
    }
    set extra [expr {$tracks > $bare_tracks}]
    set capacity [expr {$tracks - $blocked}]
    set usage [expr {$used - $blocked}]
    if {!$capacity && !$usage} continue
    puts $map "$name,$column,$row,$capacity,$usage"
    incr wires $usage
    set over [expr {max(0, $usage - $capacity)}]
    dict incr totals "$name capacity" $capacity
    dict incr totals "$name usage" $usage
    dict incr totals "$name over" [expr {$over > 0}]
    dict incr totals "$name overflow" $over
    dict incr totals "$name extra" $extra

    # A gcell belongs to a channel when it lies wholly within it.
    set x0 [lindex $x_lines $column]
    set x1 [lindex $x_ends $column]
    set y0 [lindex $y_lines $row]
    set y1 [lindex $y_ends $row]
    foreach box $channels {
      lassign $box left bottom right top
      if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        dict lappend cells [list $box $name] [list [expr {$capacity - $usage}] $row $column $capacity $usage $extra]
      }
    }
  }
  close $map
  if {!$wires} {
    fail "$::env(DB) holds no global route: no gcell has a wire"
  }

  # CHANNEL REPORT
  set names {}
  foreach layer $layers {
    if {[dict exists $totals "[$layer getName] capacity"]} { lappend names [$layer getName] }
  }
  set report [open $::env(REPORT) w]
  puts $report "Global route congestion of the rule channels"
  puts $report "database $::env(DB)"
  puts $report "gcell grid [llength $x_lines] by [llength $y_lines], [microns [expr {[lindex $x_lines 1] - [lindex $x_lines 0]}]] um"
  puts $report ""
  puts $report "Capacity is the tracks of a gcell edge that adjustments and obstructions leave,"
  puts $report "and usage the wires that cross it. A gcell on a horizontal layer stands for its"
  puts $report "edge to the gcell east of it, on a vertical layer for the one north of it."
  puts $report "Extra counts the edges where the route has more tracks than a route without"
  puts $report "nets, because the router gave a crowded edge closer tracks."
  puts $report ""
  puts $report "LAYERS"
  puts $report [format "%-6s %10s %10s %6s %6s %9s %6s" layer capacity usage use% over overflow extra]
  foreach name $names {
    set capacity [dict get $totals "$name capacity"]
    puts $report [format "%-6s %10d %10d %6.1f %6d %9d %6d" $name $capacity [dict get $totals "$name usage"] \
      [expr {100.0 * [dict get $totals "$name usage"] / $capacity}] [dict get $totals "$name over"] \
      [dict get $totals "$name overflow"] [dict get $totals "$name extra"]]
  }

  puts $report ""
  puts $report "CHANNELS"
  puts $report [format "%-15s %-20s %-20s" channel "x (um)" "y (um)"]
  set index 0
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    puts $report [format "%-15s %-20s %-20s" rule_channel_$index "[microns $x0] to [microns $x1]" \
      "[microns $y0] to [microns $y1]"]
    incr index
  }

  puts $report ""
  puts $report "CHANNEL LAYERS"
  puts $report [format "%-15s %-6s %7s %9s %7s %6s %7s %7s %6s %9s %6s" \
    channel layer gcells capacity usage use% "free 0" "free 1" over overflow extra]
  set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 5}]
  set worst_rows {}
  set index 0
  foreach box $channels {
    foreach name $names {
      set key [list $box $name]
      if {![dict exists $cells $key]} continue
      set channel_cells [dict get $cells $key]
      set capacity_sum 0
      set usage_sum 0
      set full 0
      set tight 0
      set over 0
      set overflow 0
      set extras 0
      foreach cell $channel_cells {
        lassign $cell free row column capacity usage extra
        incr extras $extra
        incr capacity_sum $capacity
        incr usage_sum $usage
        if {$free <= 0} { incr full }
        if {$free == 1} { incr tight }
        if {$free < 0} {
          incr over
          incr overflow [expr {-$free}]
        }
      }
      puts $report [format "%-15s %-6s %7d %9d %7d %6.1f %7d %7d %6d %9d %6d" rule_channel_$index $name \
        [llength $channel_cells] $capacity_sum $usage_sum [expr {100.0 * $usage_sum / max($capacity_sum, 1)}] \
        $full $tight $over $overflow $extras]

      # Fewest free tracks first, then most wires, then from south to north
      # and west to east.
      set ranked [lsort -integer -index 2 $channel_cells]
      set ranked [lsort -integer -index 1 $ranked]
      set ranked [lsort -integer -decreasing -index 4 $ranked]
      set ranked [lsort -integer -index 0 $ranked]
      foreach cell [lrange $ranked 0 [expr {$worst_count - 1}]] {
        lappend worst_rows [list rule_channel_$index $name {*}$cell]
      }
    }
    incr index
  }

  puts $report ""
  puts $report "WORST GCELLS"
  puts $report [format "%-15s %-6s %-17s %-17s %6s %9s %9s %6s" channel layer "x (um)" "y (um)" \
    usage capacity overflow extra]
  foreach worst $worst_rows {
    lassign $worst channel name free row column capacity usage extra
    set x_range "[microns [lindex $x_lines $column]]-[microns [lindex $x_ends $column]]"
    set y_range "[microns [lindex $y_lines $row]]-[microns [lindex $y_ends $row]]"
    puts $report [format "%-15s %-6s %-17s %-17s %6d %9d %9d %6s" $channel $name $x_range $y_range \
      $usage $capacity [expr {max(0, -$free)}] [expr {$extra ? "yes" : ""}]]
  }
  close $report
  puts "congestion_map.tcl: [llength $channels] rule channels, map in $::env(MAP), report in $::env(REPORT)"
} else {

  # HEAT MAP
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    fail "$::env(DEF) has no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set tech [ord::get_db_tech]
  set map [open $::env(MAP)]
  if {[gets $map] ne "layer,column,row,capacity,usage"} {
    fail "$::env(MAP) has no map header"
  }
  set loaded 0
  while {[gets $map line] >= 0} {
    if {![regexp {^(\w+),(\d+),(\d+),(\d+),(\d+)$} $line -> name column row capacity usage]} {
      fail "unparsed line in $::env(MAP): $line"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $column >= $columns || $row >= $rows} {
      fail "$::env(MAP) does not fit the gcell grid of $::env(DEF): $line"
    }
    $grid setCapacity $layer $column $row $capacity
    $grid setUsage $layer $column $row $usage
    incr loaded
  }
  close $map
  if {!$loaded} {
    fail "$::env(MAP) holds no gcell"
  }

  # The heat map exists only in a GUI session, so it is drawn in an offscreen one.
  proc draw_heat_map {layer options} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
  }

  set layer [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "All"}]
  set options {}
  if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA)
  }
  file delete $::env(IMAGE)
  gui::show [list draw_heat_map $layer $options] false
  if {![file exists $::env(IMAGE)]} {
    fail "no picture written to $::env(IMAGE)"
  }
  puts "congestion_map.tcl: $loaded gcells drawn, layer $layer, in $::env(IMAGE)"
}
