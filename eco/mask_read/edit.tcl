# RELEASE 1.3 TOP
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(START_DEF)
set block [ord::get_db_block]

# EDITS
# The change's edits name nets and pins as the netlist does, and they are
# applied to the database alone: no cell is made, moved or resized. Spare
# gates and their tie nets are dont_touch, which connecting would refuse,
# so each is opened for its edit and closed again.
set opened {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "edit.tcl: no net $name" }
  return $net
}

proc find_pin {path} {
  set split [string last "/" $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "edit.tcl: no instance for $path" }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { error "edit.tcl: no pin $path" }
  return $iterm
}

proc open_for_edit {object} {
  global opened
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend opened $object
  }
}

proc make_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "edit.tcl: net $name exists" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc disconnect_pin {name path} {
  set iterm [find_pin $path]
  set net [find_net $name]
  if {[$iterm getNet] ne $net} { error "edit.tcl: $path is not on $name" }
  open_for_edit $net
  open_for_edit [$iterm getInst]
  $iterm disconnect
}

proc connect_pin {name path} {
  set iterm [find_pin $path]
  set net [find_net $name]
  if {[$iterm getNet] ne "NULL"} { error "edit.tcl: $path is on [[$iterm getNet] getName]" }
  open_for_edit $net
  open_for_edit [$iterm getInst]
  $iterm connect $net
}

source $::env(EDITS)
foreach object $opened { $object setDoNotTouch 1 }
puts "edit.tcl: [llength [split [string trim [read [open $::env(EDITS)]]] "\n"]] edits applied"

# WIRES OF THE CHANGED NETS
# Every net whose pins changed loses its wiring, to be routed again.
set count 0
foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] {
  set net [find_net [string map {[ \\[ ] \\] / \\/} $name]]
  if {[$net isSpecial]} { error "edit.tcl: changed net $name is special" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "edit.tcl: wiring of $count changed nets removed"
write_def $::env(OUT_DEF)
