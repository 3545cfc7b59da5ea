# SCRATCH SESSION
# Every net but the changed ones is special wiring here, clock nets too, so
# the router takes their shapes as fixed and routes the changed nets alone.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layers reserve} $::env(LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layers $reserve
}

set regular 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr regular }
}
puts "route.tcl: $regular nets to route"

# ROUTING
global_route -verbose
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
write_def $::env(OUT_DEF)
