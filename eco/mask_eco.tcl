# RELEASED DATABASE
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(START_DB)
read_sdc $::env(START_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers reserve} $::env(LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layers $reserve
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

proc microns {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_fill {inst} {
  regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]
}

# Pins and masters of every net, so that a net counts as touched when its
# connections change.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set released {}
foreach inst [$block getInsts] { dict set released [$inst getName] 1 }
set before [net_shapes]

# The incremental router starts from the released wires, and only the nets
# that the change touches are routed again.
global_route -start_incremental

# NETLIST CHANGE
# The edits come from the difference between the released netlist and the
# reference netlist of the patched RTL.
set retired_places {}
foreach line [split [read [open $::env(EDITS)]] "\n"] {
  if {[regexp {^delete_instance \{?([^\}]+)\}?$} [string trim $line] -> name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend retired_places [centre $inst] }
  }
}
source $::env(EDITS)

# A connection that the edits name but the database does not take is only a
# warning there, so every signal pin of a new cell is checked here.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL"} { error "mask_eco.tcl: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
  }
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} { lappend added $inst }
}
set removed [expr {[dict size $released] - ([llength [$block getInsts]] - [llength $added])}]
puts "mask_eco.tcl: netlist change adds [llength $added] cells and removes $removed"

# SCAN TWINS
# New flops become the scan twin of the same drive and threshold, as in the
# release, with SE on the nearest leaf of the scan enable tree.
set enable_leaves {}
foreach net [$block getNets] {
  if {[string match scan_en_leaf_*_net [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend enable_leaves [list $net {*}[centre [$iterm getInst]]] }
    }
  }
}
if {[llength $enable_leaves] == 0} { error "mask_eco.tcl: no leaf of the scan enable tree" }

set flops {}
set logic {}
foreach inst $added {
  set kind [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $kind -> drive suffix]} {
    lappend logic $inst
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  lappend flops $flop
}
set added [concat $logic $flops]

# WINDOW
# Each new cell starts at the mean place of the released pins on its nets,
# which lies among the decoder and dispatcher cells that it joins. The fill
# comes out of the box around the decoder's and dispatcher's registers, those
# places and the retired cells, so that the repair that follows can buffer
# the new enables beside the dispatch and rx registers that they reach. The
# box is widened until its free area holds four times the new cells' area,
# and every other cell stays fixed.
proc pin_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
      lassign [centre $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A new cell that joins only new cells takes its place from them, in a later pass.
set places {}
set waiting $added
while {[llength $waiting] > 0} {
  set later {}
  foreach inst $waiting {
    set place [pin_mean $inst]
    if {$place eq {}} {
      lappend later $inst
      continue
    }
    dict set places [$inst getName] $place
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} { error "mask_eco.tcl: [llength $later] new cells join no placed cell" }
  set waiting $later
}
set needed 0
foreach inst $added {
  set master [$inst getMaster]
  incr needed [expr {[$master getWidth] * [$master getHeight]}]
}
set unit_places {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(config_decoder|dispatcher)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend unit_places [centre $inst]
  }
}
if {[llength $unit_places] == 0} { error "mask_eco.tcl: no register of the decoder or dispatcher" }
set corners [concat [dict values $places] $retired_places $unit_places]
set x_values [lmap point $corners { lindex $point 0 }]
set y_values [lmap point $corners { lindex $point 1 }]
set core [$block getCoreArea]
set margin [expr {2 * $dbu}]
while 1 {
  set window [list [expr {max([$core xMin], [tcl::mathfunc::min {*}$x_values] - $margin)}] \
    [expr {max([$core yMin], [tcl::mathfunc::min {*}$y_values] - $margin)}] \
    [expr {min([$core xMax], [tcl::mathfunc::max {*}$x_values] + $margin)}] \
    [expr {min([$core yMax], [tcl::mathfunc::max {*}$y_values] + $margin)}]]
  lassign $window x0 y0 x1 y1
  set fill_area 0
  set window_fill {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend window_fill $inst
      set master [$inst getMaster]
      incr fill_area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  if {$fill_area >= 4 * $needed} break
  incr margin [expr {2 * $dbu}]
}
set fill_names [lsort [lmap inst $window_fill { $inst getName }]]
foreach inst $window_fill { odb::dbInst_destroy $inst }
puts "mask_eco.tcl: window ([microns $x0] [microns $y0]) to ([microns $x1] [microns $y1]) um,\
  [llength $fill_names] fill cells out, [format %.1f [expr {double($fill_area) / $dbu / $dbu}]] um2 free\
  for [format %.1f [expr {double($needed) / $dbu / $dbu}]] um2 of new cells"

# PLACEMENT
# Only the new cells move: every released cell is locked while the placer
# legalizes them into the window.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    error "mask_eco.tcl: [$inst getName] was placed outside the window"
  }
}

# CLOCK AND SCAN ENABLE
# New flops hang on the nearest leaf of the row-1 register tree, never on a
# walker's delay line, which ends far earlier than the leaves at the slow
# corner. SE takes the nearest scan enable leaf.
set clock_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk_tap_1_net [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend clock_leaves [list $net {*}[centre [$iterm getInst]]] }
    }
  }
}
if {[llength $clock_leaves] == 0} { error "mask_eco.tcl: no leaf below the row-1 tap" }

proc nearest {candidates x y} {
  set best ""
  set best_distance ""
  foreach candidate $candidates {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Both trees are dont_touch since their build, so each net is opened for the
# one connection and closed again.
proc join_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set leaf_of {}
foreach flop $flops {
  lassign [centre $flop] x y
  set leaf [nearest $clock_leaves $x $y]
  join_held [$flop findITerm CLK] $leaf
  join_held [$flop findITerm SE] [nearest $enable_leaves $x $y]
  dict set leaf_of [$flop getName] [$leaf getName]
  puts "mask_eco.tcl: [$flop getName] at ([microns $x] [microns $y]) um on [$leaf getName]"
}

# SCAN SEGMENTS
# Each top segment is traced back from its scan_out buffer through SI to the
# walker pin at its head. A new flop goes into one of the shortest segments,
# one to a segment, in front of that segment's flop nearest to it, so that
# the twelve segments still differ by at most one flop.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set segments {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
  set source [driver_of [$port getNet]]
  set members {}
  while {$source ne ""} {
    set inst [$source getInst]
    set kind [[$inst getMaster] getName]
    if {[string match SDF* $kind]} {
      lappend members $inst
      set input [$inst findITerm SI]
    } elseif {[regexp {^(BUF|HB)} $kind]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set source [driver_of [$input getNet]]
  }
  dict set segments $chain [lreverse $members]
}
if {[dict size $segments] != 12} { error "mask_eco.tcl: [dict size $segments] scan segments, not 12" }

set lengths_before [lmap chain [lsort -integer [dict keys $segments]] { llength [dict get $segments $chain] }]
set taken {}
foreach flop $flops {
  lassign [centre $flop] x y
  set shortest ""
  foreach chain [lsort -integer [dict keys $segments]] {
    if {$chain in $taken} continue
    set length [llength [dict get $segments $chain]]
    if {$shortest eq "" || $length < $shortest} { set shortest $length }
  }
  set best ""
  foreach chain [lsort -integer [dict keys $segments]] {
    if {$chain in $taken || [llength [dict get $segments $chain]] != $shortest} continue
    foreach member [dict get $segments $chain] {
      lassign [centre $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $member] }
    }
  }
  lassign $best distance chain member
  set link [[$member findITerm SI] getNet]
  set held [$link isDoNotTouch]
  $link setDoNotTouch 0
  [$member findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  $link setDoNotTouch $held
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_link_[$flop getName]"]
    [$flop findITerm QN] connect $output
  }
  [$member findITerm SI] connect $output
  set members [dict get $segments $chain]
  set at [lsearch -exact $members $member]
  dict set segments $chain [linsert $members $at $flop]
  lappend taken $chain
  puts "mask_eco.tcl: [$flop getName] joins segment $chain ahead of [$member getName], [microns $distance] um away"
}
set lengths_after [lmap chain [lsort -integer [dict keys $segments]] { llength [dict get $segments $chain] }]
puts "mask_eco.tcl: segment lengths before $lengths_before"
puts "mask_eco.tcl: segment lengths after $lengths_after"
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  error "mask_eco.tcl: segments differ by more than one flop"
}
global_connect

# The window stays open for the repair stage, which buffers the new nets and
# then fills every free site again.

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
detailed_route -output_drc $reports/mask_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "mask_eco.tcl: [llength $touched] nets touched, $violations routing violations"

# RECORD
set record [open $reports/mask_eco.txt w]
puts $record "window_um [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
puts $record "segments_before $lengths_before"
puts $record "segments_after $lengths_after"
# Each new cell's distance from the mean place of the other pins on its nets.
foreach inst $added {
  lassign [centre $inst] x y
  lassign [pin_mean $inst] mean_x mean_y
  set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  puts $record "cell [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [microns $distance]"
}
dict for {name leaf} $leaf_of { puts $record "leaf $name $leaf" }
foreach name $fill_names { puts $record "fill_removed $name" }
foreach name $touched { puts $record "net $name" }
close $record

global_connect
write_db $::env(OUT_DB)
write_sdc -no_timestamp $::env(OUT_SDC)
