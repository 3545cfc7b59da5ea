# LAYER RESERVE
# M2 keeps the platform's reserve for pin access at the cells. Above it the
# congestion sits only at the SRAM edges in the rule channels, where about
# 520 pins a macro leave their M4 stubs into the 4:1 muxes; a reserve there
# would count as overflow what the detailed router reaches from the stubs
# themselves, so M3 to M6 keep none.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.0
