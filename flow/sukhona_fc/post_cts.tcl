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

# DELAY CELLS
# The walker's tree spends much of its insertion in wires, so it is only 1.5
# times slower at the slow corner than at the fast one, while the top's
# buffers are 1.6 to 1.9 times slower. A delay line of one cell balanced at
# the slow corner therefore left the walker port registers 18 to 35 ps late
# at the fast one (run t-signoff-2). Each line is built from two cells whose
# delay scales differently with the corner, an SLVT buffer and an RVT delay
# cell, in the counts that come nearest its target at both corners. Their
# delays in a line, in ps, were measured in run t-cts-4.
set ::delay_cells {
  BUFx4_ASAP7_75t_SL {slow 20.6 fast 13.2}
  HB1xp67_ASAP7_75t_R {slow 24.6 fast 11.9}
}

# The counts of the two cells that bring a line nearest {slow fast} added
# delay, with the misses that remain, as {low high miss}.
proc line_counts {added_slow added_fast} {
  lassign [dict keys $::delay_cells] low_cell high_cell
  set low [dict get $::delay_cells $low_cell]
  set high [dict get $::delay_cells $high_cell]
  set determinant [expr {[dict get $low slow] * [dict get $high fast] - [dict get $high slow] * [dict get $low fast]}]
  set low_count [expr {($added_slow * [dict get $high fast] - [dict get $high slow] * $added_fast) / $determinant}]
  set high_count [expr {([dict get $low slow] * $added_fast - $added_slow * [dict get $low fast]) / $determinant}]
  set candidates {}
  foreach a [list [expr {floor($low_count)}] [expr {ceil($low_count)}]] {
    foreach b [list [expr {floor($high_count)}] [expr {ceil($high_count)}]] { lappend candidates [list $a $b] }
  }
  foreach {cell other} [list $low 0 $high 1] {
    set alone [expr {($added_slow + $added_fast) / ([dict get $cell slow] + [dict get $cell fast])}]
    foreach count [list [expr {floor($alone)}] [expr {ceil($alone)}]] {
      lappend candidates [expr {$other ? [list 0 $count] : [list $count 0]}]
    }
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate a b
    if {$a < 0 || $b < 0} continue
    set miss [expr {max(abs($added_slow - $a * [dict get $low slow] - $b * [dict get $high slow]),
      abs($added_fast - $a * [dict get $low fast] - $b * [dict get $high fast]))}]
    if {![llength $best] || $miss < [lindex $best 2]} { set best [list [expr {int($a)}] [expr {int($b)}] $miss] }
  }
  return $best
}

# The line goes in ahead of the pin, delay cells first and buffers nearest
# the pin so that the pin sees a sharp edge. One more cell of either kind is
# then added while it brings the arrival nearer its target at both corners.
proc delay_line {name pin target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [file dirname $pin]] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set arrival [dict create slow [clock_arrival $pin slow] fast [clock_arrival $pin fast]]
  lassign [line_counts [expr {[dict get $target slow] - [dict get $arrival slow]}] \
    [expr {[dict get $target fast] - [dict get $arrival fast]}]] low_count high_count
  lassign [dict keys $::delay_cells] low_cell high_cell
  set count 0
  set used [dict create $low_cell 0 $high_cell 0]
  set plan [concat [lrepeat $high_count $high_cell] [lrepeat $low_count $low_cell]]
  while {1} {
    if {[llength $plan]} {
      set plan [lassign $plan cell]
    } else {
      set miss [lmap corner {slow fast} { expr {[dict get $target $corner] - [clock_arrival $pin $corner]} }]
      set cell ""
      set best [tcl::mathfunc::max {*}[lmap value $miss { expr {abs($value)} }]]
      dict for {candidate step} $::delay_cells {
        set after [expr {max(abs([lindex $miss 0] - [dict get $step slow]), abs([lindex $miss 1] - [dict get $step fast]))}]
        if {$after < $best} {
          set best $after
          set cell $candidate
        }
      }
      if {$cell eq ""} break
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${name}_$count \
      -net_name ${name}_${count}_net -location $location
    [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet] setSigType CLOCK
    estimate_parasitics -placement
    dict incr used $cell
    incr count
  }
  set ended [lmap corner {slow fast} { expr {[clock_arrival $pin $corner] - [dict get $target $corner]} }]
  return [format "%d %s and %d %s, %+.1f ps slow and %+.1f ps fast from the target" \
    [dict get $used $low_cell] $low_cell [dict get $used $high_cell] $high_cell {*}$ended]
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
# that much less its insertion delay, at both corners. The slow latency
# starts at the latest of the rows' own and of what the farthest walker
# needs, and may rise by up to 60 ps. For each pair of latencies, each line's
# best counts leave a miss, and the pair with the smallest worst miss is
# taken.
set lines {}
dict for {row pins} $::row_registers {
  dict set lines tap_$row [dict create slow [mean_arrival $pins slow] fast [mean_arrival $pins fast]]
}
dict for {name arrival} $earliest {
  dict set lines $name [dict create \
    slow [expr {$arrival + [dict get $insertion slow]}] \
    fast [expr {[clock_arrival $name/clk fast] + [dict get $insertion fast]}]]
}
set floor_slow 0.0
set floor_fast 0.0
dict for {line natural} $lines {
  set floor_slow [expr {max($floor_slow, [dict get $natural slow])}]
  set floor_fast [expr {max($floor_fast, [dict get $natural fast])}]
}
set latency {}
set best_miss 1e9
for {set raise 0} {$raise <= 60} {incr raise 2} {
  set slow [expr {$floor_slow + $raise}]
  for {set fast $floor_fast} {$fast <= $floor_fast + 200} {set fast [expr {$fast + 1.0}]} {
    set worst 0.0
    dict for {line natural} $lines {
      lassign [line_counts [expr {$slow - [dict get $natural slow]}] [expr {$fast - [dict get $natural fast]}]] \
        low high miss
      set worst [expr {max($worst, $miss)}]
    }
    if {$worst < $best_miss - 0.5} {
      set best_miss $worst
      set latency [dict create slow $slow fast $fast]
    }
  }
}
puts [format "post_cts.tcl: common latency %.1f ps slow, %.1f ps fast, each line within %.1f ps by estimate" \
  [dict get $latency slow] [dict get $latency fast] $best_miss]

# DELAY LINES
# A delay line ahead of each row tap and each walker driver brings it to the
# common latency.
dict for {row pins} $::row_registers {
  set target {}
  foreach corner {slow fast} {
    dict set target $corner [expr {[clock_arrival clk_tap_$row/A $corner] + [dict get $latency $corner] \
      - [dict get $lines tap_$row $corner]}]
  }
  puts "post_cts.tcl: row $row tap delayed by [delay_line clk_delay_tap_$row clk_tap_$row/A $target]"
}
foreach name [dict keys $::walker_row] {
  set target {}
  foreach corner {slow fast} {
    dict set target $corner [expr {[clock_arrival clk_walker_$name/A $corner] + [dict get $latency $corner] \
      - [dict get $insertion $corner] - [clock_arrival $name/clk $corner]}]
  }
  puts "post_cts.tcl: $name driver delayed by [delay_line clk_delay_$name clk_walker_$name/A $target]"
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
