read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failed 0

proc report {name problems} {
  global failed
  if {[llength $problems]} {
    puts "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    set failed 1
  } else {
    puts "check $name: pass"
  }
}

# MACROS
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set b [$inst getBBox]
    if {[$r xMin] < [$b xMax] && [$b xMin] < [$r xMax] && [$r yMin] < [$b yMax] && [$b yMin] < [$r yMax]} {
      lappend problems "row [$row getName] runs under [$inst getName]"
    }
  }
}
report macros $problems

# SUPPLY PINS
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
report "supply pins" $problems

# POWER GRID
# Before detailed placement the cells are not on the rails yet, so only the
# grid itself and the macro pins are checked there.
set stage_option [expr {[info exists ::env(GRID_BEFORE_PLACEMENT)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}$stage_option } message]} {
    report "grid $net" [list $message]
  } else {
    report "grid $net" {}
  }
}

exit $failed
