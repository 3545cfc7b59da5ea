# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output.
foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(WALKER_DB)
read_sdc constraints/walker_flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The tree is not built yet, so the model has no insertion delay.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name walker_$::env(CORNER_NAME) -cell_name walker $::env(VIEW)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
