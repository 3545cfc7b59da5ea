set clock_period 909
set input_budget 400
set output_budget 450
set timing_view 1

# scan_en stays free, as in the flow, so that the views carry the shift arcs
# as well as the functional ones.
source constraints/sukhona_fc_1100.sdc
