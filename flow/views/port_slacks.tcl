foreach library $::env(LIBS) { read_liberty $library }
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)

# PORTS
set out [open $::env(OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}

# CLOCK ARRIVALS
# At each register of the layout midway between early and late, as sign-off
# gives them, and at the clock pin of a model.
if {[info exists ::env(DB)]} {
  foreach pin [all_registers -clock_pins] {
    set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts $out [join [list clock_arrival [get_full_name $pin] $middle] \t]
  }
} else {
  set pin [get_pins $::env(CLOCK_PIN)]
  puts $out [join [list clock_pin [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
}
close $out
