set clock_period 10000

# Shift mode holds scan_en high, so every scan flop takes SI and the walkers
# hold their SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]

source constraints/sukhona_fc.sdc
