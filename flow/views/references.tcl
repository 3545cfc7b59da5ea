foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)

# REFERENCE REGISTERS
# Sign-off counts the port budgets from the clock arrival at the registers
# that its constraints name. Their late and early arrivals are written out,
# so that a model can be timed against the same edges without them.
set file [open $::env(SDC)]
set text [read $file]
close $file
set clauses [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $clauses]} { error "references.tcl: $::env(SDC) names no reference register" }

set out [open $::env(OUT) w]
foreach clause $clauses {
  regexp {\{([^\}]+)\}} $clause -> name
  set pin [get_pins $name]
  puts $out [join [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $out
