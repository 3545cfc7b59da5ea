# REPORTS
# The flow's metric reports are left out to save time at every stage, since
# the sign-off run times the layout itself.
export SKIP_REPORT_METRICS = 1

# FINISH
# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(WALKER_FLOW)/global_route.tcl
