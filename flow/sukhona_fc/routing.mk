# GLOBAL ROUTING
# Repair on the global routes keeps its stock steps. Detailed routing waits
# for a global route within these slacks, in ps (route_gate.tcl).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_gate.tcl
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5
