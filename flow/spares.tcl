set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_table {path} {
  if {![file exists $path]} { error "spares.tcl: no file $path" }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $header]} { error "spares.tcl: unparsed line in $path: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  return $rows
}

# CLUSTER AND MAP
set kinds {}
foreach row [read_table $::env(SPARE_CLUSTER)] {
  set master [$db findMaster [dict get $row master]]
  if {$master eq "NULL"} { error "spares.tcl: no master [dict get $row master]" }
  dict set kinds [dict get $row kind] [list $master [dict get $row count]]
}
foreach kind {tie_lo tie_hi flop} {
  if {![dict exists $kinds $kind]} { error "spares.tcl: the cluster has no $kind" }
}
set clusters [read_table $::env(SPARE_MAP)]
if {![llength $clusters]} { error "spares.tcl: the map holds no cluster" }

set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} { error "spares.tcl: clk or scan_en has no net" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Inputs of the AND-type gates go to the high tie and all others to the low
# one, so that both ties carry loads and a later change finds either level.
proc tie_level {kind} {
  expr {$kind in {nand2 and2} ? "hi" : "lo"}
}

# CELLS
# Each cluster is built as a block of short rows around its planned centre,
# about 3 um wide, and the placer legalizes it with the rest. Gates and ties
# are dont_touch so that repair neither sizes nor removes them. Flops stay
# free, since the tree builder cannot take a dont_touch sink, and join the
# chains like any flop: D tied low, clock from the ungated net, SE on
# scan_en.
set status [expr {[info exists ::env(SPARE_STATUS)] ? $::env(SPARE_STATUS) : "PLACED"}]
set created 0
foreach cluster $clusters {
  set prefix "spare_c[dict get $cluster cluster]"
  set centre_x [expr {round([dict get $cluster x] * $dbu)}]
  set centre_y [expr {round([dict get $cluster y] * $dbu)}]

  set cells {}
  foreach level {lo hi} {
    lassign [dict get $kinds tie_$level] master count
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$level]
    set net [odb::dbNet_create $block ${prefix}_net_$level]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { [$tie findITerm [$mterm getName]] connect $net }
    }
    $tie setDoNotTouch 1
    set tie_net($level) $net
    lappend cells $tie
  }
  dict for {kind entry} $kinds {
    if {[string match tie_* $kind]} continue
    lassign $entry master count
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$inst findITerm [$mterm getName]]
        if {$kind ne "flop"} {
          $pin connect $tie_net([tie_level $kind])
        } elseif {[$mterm getName] eq "D"} {
          $pin connect $tie_net(lo)
        } elseif {[$mterm getName] eq "SE"} {
          $pin connect $enable_net
        } elseif {[$mterm getName] eq "CLK"} {
          $pin connect $clock_net
        }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      lappend cells $inst
    }
  }

  $tie_net(lo) setDoNotTouch 1
  $tie_net(hi) setDoNotTouch 1

  # PLACE
  set rows {}
  set line {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > 3 * $dbu && [llength $line]} {
      lappend rows [list $width $line]
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend rows [list $width $line]
  set y [expr {$centre_y - [llength $rows] * $row_height / 2}]
  set y [expr {max(0, $y / $row_height * $row_height)}]
  foreach entry $rows {
    lassign $entry width line
    set x [expr {max(0, ($centre_x - $width / 2) / $site_width * $site_width)}]
    foreach inst $line {
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr x [[$inst getMaster] getWidth]
    }
    incr y $row_height
  }

  # REGION
  # A cluster inside a placement region joins it, or the legalizer would push
  # it out.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
        foreach inst $cells { $region addInst $inst }
      }
    }
  }
  incr created [llength $cells]
}
global_connect
puts "spares.tcl: [llength $clusters] clusters, $created cells"
