source [file join [file dirname [info script]] .. slack.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set corners {slow fast}

# The rising arrival of clk at a pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts.tcl: no rising clk arrival at $pin in $corner"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
  expr {$sum / [llength $pins]}
}

# Buffers go in one at a time ahead of the pin until clk reaches it within
# half a buffer of the target at the slow corner.
proc delay_line {name pin target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [file dirname $pin]] getLocation] x y
  set arrival [clock_arrival $pin slow]
  set step 20.0
  set count 0
  while {$arrival + $step / 2 < $target} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name ${name}_$count \
      -net_name ${name}_${count}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set later [clock_arrival $pin slow]
    set step [expr {$later - $arrival}]
    if {$step < 1.0} { error "post_cts.tcl: a buffer ahead of $pin adds [format %.1f $step] ps" }
    set arrival $later
    incr count
  }
  return $count
}

# INSERTION DELAY
# The walker's port registers are clocked this long after its clk pin, as
# its own flow measured at each corner. A walker without a tree has none.
set insertion {slow 0.0 fast 0.0}
if {[info exists ::env(WALKER_INSERTION)] && $::env(WALKER_INSERTION) ne ""} {
  set channel [open $::env(WALKER_INSERTION)]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    if {![regexp "\"$corner\"\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      error "post_cts.tcl: no $corner insertion delay in $::env(WALKER_INSERTION)"
    }
    dict set insertion $corner $value
  }
}
puts "post_cts.tcl: walker insertion delay [dict get $insertion slow] ps slow, [dict get $insertion fast] ps fast"

# WALKER DRIVERS
# Each walker clk pin gets a buffer of its own beside the pin, first fed
# straight from the trunk at its row. That is the earliest that the pin can
# be clocked.
estimate_parasitics -placement
set driver_master [$db findMaster BUFx16f_ASAP7_75t_L]
set earliest {}
dict for {base names} $::walker_rows {
  set row [expr {[lsearch [lsort -integer [dict keys $::walker_rows]] $base] + 1}]
  set trunk [$block findNet [dict get $::trunk_nets $row]]
  foreach name $names {
    set walker [$block findInst $name]
    set pin [$walker findITerm clk]
    set box [$pin getBBox]
    set outline [$walker getBBox]
    set side [expr {[$box xMin] + [$box xMax] < [$outline xMin] + [$outline xMax] ? -2.5 : 2.5}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $side}]
    set y [expr {[$box yMin] / double($dbu)}]
    set driver [odb::dbInst_create $block $driver_master clk_walker_$name]
    set net [odb::dbNet_create $block clk_walker_${name}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $trunk
    [$driver findITerm Y] connect $net
    $pin connect $net
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $driver setPlacementStatus PLACED
    dict set ::walker_row $name $row
  }
}
global_connect
estimate_parasitics -placement
foreach name [dict keys $::walker_row] {
  dict set earliest $name [clock_arrival $name/clk slow]
}

# COMMON LATENCY
# Every register of the top is clocked at one latency, and each walker pin
# that much less its insertion delay. The latency is the latest of the rows'
# own and of what the farthest walker needs.
set latency 0.0
dict for {row pins} $::row_registers {
  dict set row_latency $row [mean_arrival $pins slow]
  set latency [expr {max($latency, [dict get $row_latency $row])}]
}
dict for {name arrival} $earliest {
  set latency [expr {max($latency, $arrival + [dict get $insertion slow])}]
}
puts [format "post_cts.tcl: common latency %.1f ps at the slow corner" $latency]

# DELAY LINES
# A delay line ahead of each row tap and each walker driver brings it to the
# common latency.
dict for {row pins} $::row_registers {
  set target [expr {[clock_arrival clk_tap_$row/A slow] + $latency - [dict get $row_latency $row]}]
  set count [delay_line clk_delay_tap_$row clk_tap_$row/A $target]
  puts "post_cts.tcl: row $row tap delayed by $count buffers"
}
foreach name [dict keys $::walker_row] {
  set target [expr {$latency - [dict get $insertion slow]}]
  set pin_arrival [clock_arrival $name/clk slow]
  set start [clock_arrival clk_walker_$name/A slow]
  set count [delay_line clk_delay_$name clk_walker_$name/A [expr {$start + $target - $pin_arrival}]]
  puts "post_cts.tcl: $name driver delayed by $count buffers"
}
set_dont_touch [get_cells {clk_trunk_* clk_tap_* clk_walker_* clk_delay_*}]

# SCAN ENABLE TREE
# Repair buffers scan_en anew after every move of its loads, and by the
# global route the net had grown into a chain of some 60 levels piled up in
# the south channel, where it crowded the pins. The tree below the port
# buffer is therefore rebuilt by place: runs of enable pins in order of
# height, each behind a buffer at their centre, and runs of these behind a
# second level. A run ends at its count or at a height that keeps its wire
# short where the registers are sparse, and each walker pin has a leaf of its
# own. Later repair may size these buffers but adds none on their nets.
proc enable_level {prefix loads size height master} {
  set block [ord::get_db_block]
  set span [expr {round($height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend keyed [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  set runs {}
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[llength $run] == $size || ([llength $run] && [lindex $entry 0] - [lindex $run 0 0] > $span)} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  lappend runs $run
  set inputs {}
  foreach run $runs {
    set name ${prefix}_[llength $inputs]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $run {
      lassign $entry y x iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "post_cts.tcl: scan_en has no port buffer of its own"
}
set enable_root [[$port_buffer findITerm Y] getNet]
set enable_pins {}
set old_buffers {}
set front [list $enable_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        error "post_cts.tcl: inverter [$inst getName] in the scan_en tree"
      } else {
        lappend enable_pins $iterm
      }
    }
  }
  set front $next
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$net getITerms] { $iterm disconnect }
  odb::dbNet_destroy $net
}
set walker_pins {}
set register_pins {}
foreach iterm $enable_pins {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend walker_pins $iterm } else { lappend register_pins $iterm }
}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaves [concat [enable_level scan_en_leaf $register_pins 32 8.0 $leaf_master] \
  [enable_level scan_en_walker $walker_pins 1 0.0 $leaf_master]]
set branches [enable_level scan_en_branch $leaves 12 60.0 [$db findMaster BUFx12f_ASAP7_75t_L]]
foreach iterm $branches { $iterm connect $enable_root }
global_connect
set_dont_touch [get_nets {scan_en_leaf_* scan_en_walker_* scan_en_branch_*}]
puts "post_cts.tcl: scan_en reaches [llength $enable_pins] pins through [llength $leaves] leaf and\
  [llength $branches] branch buffers, in place of [llength $old_buffers]"

# REPAIR
# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival. Slew and load come first, then
# setup and hold at both corners.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement

# Hold cells push their neighbours aside, which stretches some wires past
# their slew limit again, so slew and load are repaired once more.
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement

# TREE REPORT
# Latency is the mean arrival at the top's registers, skew their spread, and
# the walker offset is how far each walker's port registers are clocked from
# that mean.
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
foreach corner $corners {
  set arrivals {}
  dict for {row pins} $::row_registers {
    set row_arrivals [lmap pin $pins { clock_arrival $pin $corner }]
    lappend arrivals {*}$row_arrivals
    set line [format "post_cts.tcl: %s row %d registers %.1f to %.1f ps, mean %.1f ps" $corner $row \
      [tcl::mathfunc::min {*}$row_arrivals] [tcl::mathfunc::max {*}$row_arrivals] \
      [expr {[tcl::mathop::+ {*}$row_arrivals] / [llength $row_arrivals]}]]
    puts $line
    puts $report $line
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "post_cts.tcl: %s latency %.1f ps, spread %.1f ps" $corner $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  puts $line
  puts $report $line
  foreach name [lsort [dict keys $::walker_row]] {
    set pin_arrival [clock_arrival $name/clk $corner]
    set line [format "post_cts.tcl: %s %s pin %.1f ps, port registers %+.1f ps from the mean" $corner $name \
      $pin_arrival [expr {$pin_arrival + [dict get $insertion $corner] - $mean}]]
    puts $line
    puts $report $line
  }
  foreach {check name} {max setup min hold} {
    set line [format "post_cts.tcl: %s %s WNS %.1f ps, TNS %.1f ps" $corner $name \
      [worst_slack $corner $check] [total_negative_slack $corner $check]]
    puts $line
    puts $report $line
  }
}

# The walker request pins allow less slew than the top's own cells.
set worst 0.0
set worst_pin ""
foreach pin [get_pins u_walker*/req_*] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "post_cts.tcl: worst slew into walker request pins %.1f ps at %s" $worst $worst_pin]
puts $line
puts $report $line
close $report
