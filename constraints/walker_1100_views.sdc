set clock_period 909
set timing_view 1

# scan_en stays free, as in the flow, so that the views carry the shift arcs
# as well as the functional ones.
source constraints/walker_1100.sdc
