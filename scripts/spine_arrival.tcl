set corner $::env(CORNER_NAME)
set top_effective $::env(TOP_TIMING)/func/$corner/effective.sdc
set walker_effective $::env(WALKER_TIMING)/func/$corner/effective.sdc
foreach file [list $::env(TOP_NETLIST) $::env(WALKER_NETLIST) $::env(TOP_SPEF) $::env(WALKER_SPEF) \
    $::env(SDC) $top_effective $walker_effective {*}$::env(LIBS)] {
  if {![file exists $file]} { error "spine_arrival.tcl: no file $file" }
}

# HIERARCHY
foreach library $::env(LIBS) { read_liberty $library }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(WALKER_NETLIST)
link_design -hier sukhona_fc

set walkers [get_cells * -filter "ref_name == walker"]
if {[llength $walkers] != 6} { error "spine_arrival.tcl: [llength $walkers] walker copies in the top, not 6" }
foreach walker $walkers {
  if {![llength [get_cells [get_full_name $walker]/*]]} {
    error "spine_arrival.tcl: [get_full_name $walker] holds no cells, so the walker was not linked as its netlist"
  }
}

# PARASITICS
# The same annotation check as in flat timing. A driver without a net, or
# whose net has no load and no port, is set aside and named; any other
# driver without extracted wires stops the run.
proc read_parasitics {walkers} {
  read_spef $::env(TOP_SPEF)
  foreach walker $walkers { read_spef -path [get_full_name $walker] $::env(WALKER_SPEF) }
}

read_parasitics $walkers

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "spine_arrival.tcl: unparsed annotation report: $annotation"
}
set listed {}
set section ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
    set section [expr {$part eq "" ? "none" : "partial"}]
  } elseif {$line ne "" && $section ne ""} {
    if {![llength [get_pins -quiet $line]] && ![llength [get_ports -quiet $line]]} {
      error "spine_arrival.tcl: unparsed line in the annotation report: $line"
    }
    lappend listed $section $line
  }
}
if {[llength $listed] / 2 != $unannotated + $partial} {
  error "spine_arrival.tcl: the annotation report lists [expr {[llength $listed] / 2}] drivers, not [expr {$unannotated + $partial}]"
}
set open {}
set missing {}
foreach {section driver} $listed {
  set pin [get_pins -quiet $driver]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports $driver]]}]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$section eq "none" && ![llength $loads]} {
    lappend open $driver
  } else {
    lappend missing "$driver ($section)"
  }
}
puts "spine $corner: [llength $open] drivers without a load and without wires set aside"
if {[llength $missing]} {
  error "spine_arrival.tcl: [llength $missing] loaded drivers without parasitics or with only some: [join [lrange $missing 0 19] {, }]"
}

# PORT REFERENCES
# The top's ports count from the register of the top's own sign-off run, as
# in flat timing. The walker pins count from the register that the walker's
# own run took as nearest its mean clock arrival, which is where its input
# and output delays start.
proc reference_of {file} {
  set channel [open $file]
  set constraints [read $channel]
  close $channel
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $constraints]]
  if {[llength $references] != 1} {
    error "spine_arrival.tcl: [llength $references] reference registers in $file, not one"
  }
  regexp {\{([^\}]+)\}} [lindex $references 0] -> pin
  return $pin
}

set ::port_reference [reference_of $top_effective]
set walker_reference [reference_of $walker_effective]
puts "spine $corner: top ports count from $::port_reference, walker pins from $walker_reference"

# CONSTRAINTS
# The uncertainty is set to zero, so that arrivals and required times come
# without it. The walker's own constraints add theirs once.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# Walker SRAM derates
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# The top's false path to the walker scan inputs ends at pins that are no
# endpoints in a flat netlist, so it is set again through them.
set_false_path -through [get_pins -of_objects $walkers -filter "name =~ scan_in*"]

read_parasitics $walkers

# WALKER BUDGETS
# The bars are the port delays that the walker's own sign-off applied at this
# corner. Its effective constraints are written in ns, and the walker's clock
# period, which must equal the top's, confirms that scale.
set bars [split [string trim $::env(BARS)]]
if {![llength $bars]} { error "spine_arrival.tcl: BARS names no bar" }
foreach side $bars {
  if {$side ni {input_max input_min output_max}} { error "spine_arrival.tcl: unknown bar $side" }
}

set budgets [dict create]
set walker_period ""
set channel [open $walker_effective]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^create_clock } $line]} {
    if {![regexp {^create_clock -name clk -period (\S+) } $line -> value] || ![string is double -strict $value]} {
      error "spine_arrival.tcl: unparsed clock in $walker_effective: $line"
    }
    set walker_period [sta::time_sta_ui [expr {$value * 1e-9}]]
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\]((?: -(?:min|max|rise|fall|add_delay))*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    if {![regexp $pattern $line -> direction value options reference ports] || ![string is double -strict $value]} {
      error "spine_arrival.tcl: unparsed line in $walker_effective: $line"
    }
    if {$reference ne $walker_reference} {
      error "spine_arrival.tcl: a walker port delay counts from $reference, not $walker_reference"
    }
    set value [sta::time_sta_ui [expr {$value * 1e-9}]]
    set sides {}
    if {"-min" in $options} { lappend sides min }
    if {"-max" in $options} { lappend sides max }
    if {![llength $sides]} { set sides {min max} }

    # Where rise and fall differ, the tighter value is the bar.
    foreach port $ports {
      foreach limit $sides {
        set side ${direction}_$limit
        set tightest $value
        if {[dict exists $budgets $port $side]} {
          set other [dict get $budgets $port $side]
          set tightest [expr {$limit eq "max" ? min($value, $other) : max($value, $other)}]
        }
        dict set budgets $port $side $tightest
      }
    }
  }
}
close $channel
if {$walker_period eq ""} { error "spine_arrival.tcl: no clock in $walker_effective" }
if {abs($walker_period - $period) > 0.01} {
  error [format "spine_arrival.tcl: the walker's effective clock period is %.1f, the top's %.1f" $walker_period $period]
}

proc judge {side time pin} {
  if {$side ni $::bars} return
  set port [get_property $pin name]
  if {![dict exists $::budgets $port $side]} {
    error "spine_arrival.tcl: the walker's constraints give $port no $side delay"
  }
  set limit [dict get $::budgets $port $side]
  set margin [expr {$side eq "input_min" ? $time - $limit : $limit - $time}]
  if {![dict exists $::judged $side] || $margin < [lindex [dict get $::judged $side] 0]} {
    dict set ::judged $side [list $margin $time $limit [get_full_name $pin]]
  }
}
set judged [dict create]

# CLOCK AT THE WALKER REGISTERS
# Midway between the early and late arrival, as the walker's own reference
# is chosen.
proc rising_clock {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "spine_arrival.tcl: no clock pin $name" }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    error "spine_arrival.tcl: no clock arrives at $name"
  }
  expr {($late + $early) / 2}
}

proc port_registers {requests responses} {
  set found {}
  foreach pin [concat [get_fanout -from $requests -endpoints_only] [get_fanin -to $responses -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
      lappend found [get_full_name $clock]
    }
  }
  lsort -unique $found
}

# REQUEST PINS
# The arrival is read at the walker cells that the pin's net reaches, so the
# whole wire of both levels is in it.
proc request_arrival {copy pin side} {
  set net [get_nets -quiet $copy/[get_property $pin name]]
  set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  if {![llength $loads]} { error "spine_arrival.tcl: [get_full_name $pin] reaches no cell in $copy" }
  set times {}
  foreach load $loads {
    foreach edge {rise fall} {
      set time [get_property $load arrival_${side}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
  }
  if {![llength $times]} { error "spine_arrival.tcl: no $side path reaches [get_full_name $pin]" }
  tcl::mathfunc::$side {*}$times
}

# RESPONSE PINS
# The required time is read at the walker's own driver of the pin, the last
# point of the path inside the copy, so the top's need holds the whole wire.
proc response_required {copy pin} {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set driver ""
  foreach point [get_property $path points] {
    if {[string first $copy/ [get_full_name [get_property $point pin]]] == 0} { set driver $point }
  }
  if {$driver eq ""} { error "spine_arrival.tcl: the path through [get_full_name $pin] has no point in $copy" }
  expr {[get_property $driver arrival] + [get_property $path slack]}
}

# FIGURES OF EACH COPY
# Every figure counts from the clock at the walker's reference register in
# that copy. Response pins that a constant drives have no start point and are
# named and set aside. Any other pin without a path stops the run.
set results {}
foreach walker $walkers {
  set copy [get_full_name $walker]
  set requests [get_pins -of_objects $walker -filter "name =~ req_* || name == rst_n"]
  set responses [get_pins -of_objects $walker -filter "name =~ resp_*"]
  if {![llength $requests] || ![llength $responses]} { error "spine_arrival.tcl: $copy has no request or response pins" }

  set reference [rising_clock $copy/$walker_reference]
  set registers [port_registers $requests $responses]
  if {[llength $registers] < 100} { error "spine_arrival.tcl: only [llength $registers] port registers found in $copy" }
  set port_mean [expr {[tcl::mathop::+ {*}[lmap name $registers { rising_clock $name }]] / [llength $registers]}]
  puts [format "clock %s %s reference %.1f port_registers %.1f count %d offset %+.1f" $corner $copy \
    $reference $port_mean [llength $registers] [expr {$reference - $port_mean}]]

  foreach side {max min} {
    set worst ""
    foreach pin $requests {
      set time [expr {[request_arrival $copy $pin $side] - $reference}]
      judge input_$side $time $pin
      if {$worst eq "" || ($side eq "max" ? $time > [lindex $worst 0] : $time < [lindex $worst 0])} {
        set worst [list $time [get_full_name $pin]]
      }
    }
    dict set results input_$side $copy $worst
  }

  set worst ""
  set constant {}
  foreach pin $responses {
    set required [response_required $copy $pin]
    if {$required eq ""} {
      if {[llength [get_fanin -to $pin -startpoints_only]]} { error "spine_arrival.tcl: no path through [get_full_name $pin]" }
      lappend constant [get_full_name $pin]
      continue
    }
    set delay [expr {$period + $reference - $required}]
    judge output_max $delay $pin
    if {$worst eq "" || $delay > [lindex $worst 0]} { set worst [list $delay [get_full_name $pin]] }
  }
  if {[llength $constant]} { puts "spine $corner: constant, set aside: [join $constant {, }]" }
  dict set results output_max $copy $worst
}

# WORST OVER THE COPIES
foreach side {input_max input_min output_max} {
  set worst ""
  dict for {copy figure} [dict get $results $side] {
    lassign $figure time pin
    puts [format "spine %s %s %s %.1f %s" $corner $copy $side $time $pin]
    if {$worst eq "" || ($side eq "input_min" ? $time < [lindex $worst 0] : $time > [lindex $worst 0])} {
      set worst [list $time $pin]
    }
  }
  puts [format "spine %s worst %s %.1f %s" $corner $side {*}$worst]
}

# BARS
# A maximum fails above its limit, the minimum below it.
set failed {}
foreach side $bars {
  if {![dict exists $judged $side]} { error "spine_arrival.tcl: no $side figure to judge" }
  lassign [dict get $judged $side] margin time limit pin
  set verdict [expr {$margin >= 0 ? "pass" : "FAIL"}]
  set relation [expr {$side eq "input_min" ? ">=" : "<="}]
  puts [format "spine %s bar %s %.1f %s %.1f %s %s" $corner $side $time $relation $limit $verdict $pin]
  if {$margin < 0} { lappend failed $side }
}
if {[llength $failed]} { error "spine_arrival.tcl: [join $failed {, }] outside the walker's budget at $corner" }
