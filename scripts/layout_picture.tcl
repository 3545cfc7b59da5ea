foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Supply straps cover the cells at this scale, so only cells, macros and pins are drawn.
set hidden {Nets/Power Nets/Ground Instances/Physical/*}
if {[info exists ::env(HIDE)]} {
  lappend hidden {*}[split $::env(HIDE) ,]
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}

# MARKED INSTANCES
# Highlights and labels exist only in a GUI session, so a picture with marked
# instances is drawn in an offscreen one. The label of a group sits above the
# box of its instances to leave the cells themselves visible.
proc draw_marked {pattern grouping label_size options} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  set marked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach item $pattern {
      if {[string match $item $name]} { set match 1 }
    }
    if {!$match} continue
    gui::highlight_inst $name 4
    incr marked
    if {$grouping eq ""} continue
    if {![regexp -- $grouping $name -> group]} {
      error "layout_picture.tcl: $name has no group in LABELS $grouping"
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {!$marked} {
    error "layout_picture.tcl: no instance matches HIGHLIGHT $pattern"
  }
  dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {double($y1) / $dbu}]]
    add_label -position $position -anchor "bottom center" -color white -size $label_size $group
  }
  puts "layout_picture.tcl: $marked instances marked in [dict size $boxes] groups"
  save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
}

file delete $::env(IMAGE)
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  set grouping [expr {[info exists ::env(LABELS)] ? $::env(LABELS) : ""}]
  set label_size [expr {[info exists ::env(LABEL_SIZE)] ? $::env(LABEL_SIZE) : 10}]
  gui::show [list draw_marked $::env(HIGHLIGHT) $grouping $label_size $options] false
} else {
  save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
}
if {![file exists $::env(IMAGE)]} {
  error "layout_picture.tcl: no picture written to $::env(IMAGE)"
}
