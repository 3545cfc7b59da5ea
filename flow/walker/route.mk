# REPORTS
# The flow's metric reports are left out to save time at every stage, since
# the sign-off run times the layout itself.
export SKIP_REPORT_METRICS = 1

# FINISH
# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(WALKER_FLOW)/global_route.tcl

# Detailed routing waits for a global route with no gcell over capacity and
# within these slacks, in ps (route_gate.tcl).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_gate.tcl
export ROUTE_SETUP_FLOOR = -20
export ROUTE_HOLD_FLOOR = -5
