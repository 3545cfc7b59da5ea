set clock_period 909
set input_budget 400
set output_budget 450

# Functional mode holds scan_en low, so the scan flops take D and the walkers
# run in their own functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/sukhona_fc_1100.sdc

# SCAN INPUTS OF THE WALKERS
# With scan_en low no walker flop takes its scan input, which the walker's
# equivalence proof against its RTL, with scan_en held low, shows. Its timing
# model keeps the scan arcs for shift mode with no condition on scan_en, so
# the paths that end at these pins are false in this mode.
set_false_path -to [get_pins u_walker*/scan_in*]
