set clock_period 909
set input_budget 400
set output_budget 450

# scan_en stays free here, so that placement and repair treat the shift paths
# and the scan_en tree at the functional clock.
source constraints/sukhona_fc_1100.sdc

# SCAN INPUTS OF THE WALKERS
# These paths carry only shift data, which has the 10 ns of the shift clock,
# and reach the far row from the south edge. Setup gets ten cycles so that
# repair does not buffer them for 1 ns, and hold stays at the same edge.
set_multicycle_path -setup 10 -to [get_pins u_walker*/scan_in*]
set_multicycle_path -hold 9 -to [get_pins u_walker*/scan_in*]

# SCAN ENABLE
# scan_en changes only between shift and capture, with the shift clock's
# 10 ns to settle, so it too gets ten cycles of setup across the die.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
