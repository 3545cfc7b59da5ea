# GLOBAL ROUTING
# Repair on the global routes keeps its stock steps. Detailed routing waits
# for a global route within these slacks, in ps (global_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5
