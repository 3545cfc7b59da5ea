set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Registers that take the net on D, directly or through repeaters.
proc registers_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[registers_fed_by [output_net $inst]]
    }
  }
  return $found
}

# The register that drives the net, directly or through repeaters.
proc register_driving {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} { return $inst }
    if {[is_repeater $inst] && [input_net $inst] ne "NULL"} { return [register_driving [input_net $inst] $port] }
    if {[input_net $inst] eq "NULL"} { return "" }
    error "port_registers.tcl: $port is driven by [$inst getName] ([$master getName]), not by a register"
  }
  return ""
}

# PORT REGISTERS
# Clock, scan enable and the unstitched scan pins reach no D pin and no
# register, so they drop out here.
set registers {}
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_fed_by $net]
    incr inputs [llength $found]
  } else {
    set found [register_driving $net [$bterm getName]]
    incr outputs [llength $found]
  }
  foreach inst $found {
    if {![dict exists $registers [$inst getName]]} { dict set registers [$inst getName] [list $pin_y $inst] }
  }
}
if {$inputs == 0 || $outputs == 0} {
  error "port_registers.tcl: found $inputs input and $outputs output registers"
}

# ROWS OF THE BAND
# The band runs along the west edge from the first site past the end cap.
set west [[$block getCoreArea] xMin]
set band [expr {round($::env(PORT_REGISTER_BAND) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $west} continue
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set site [[[lindex $rows 0 1] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $west + $band} continue
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc first_free {spans start width limit site} {
  set x $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$x + $width <= $low} break
    if {$high > $x} { set x [expr {$start + (($high - $start + $site - 1) / $site) * $site}] }
  }
  expr {$x + $width <= $limit ? $x : -1}
}

# PLACEMENT
# Registers go south to north by their pins, each in the free row nearest to
# its pin. They are fixed before global placement, so that the placer builds
# the logic behind them instead of pulling them inwards.
set start [expr {$west + $site}]
set placed 0
foreach entry [lsort -integer -index 0 [dict values $registers]] {
  lassign $entry pin_y inst
  set width [[$inst getMaster] getWidth]
  set nearest [expr {int(($pin_y - [lindex $rows 0 0]) / $row_height)}]
  set spot {}
  for {set step 0} {$step < 2 * [llength $rows] && $spot eq ""} {incr step} {
    set index [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$index < 0 || $index >= [llength $rows]} continue
    lassign [lindex $rows $index] y row
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x [first_free $spans $start $width [expr {$west + $band}] $site]
    if {$x >= 0} { set spot [list $x $y $row] }
  }
  if {$spot eq ""} { error "port_registers.tcl: no room in the band for [$inst getName]" }
  lassign $spot x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  incr placed
}
puts "port_registers.tcl: $inputs input and $outputs output registers, $placed placed in the west band"
