set clock_period 10000

# Shift mode holds scan_en high, so every scan flop takes SI, every clock gate
# is open and the SRAM wrappers hold their enables low.
set_case_analysis 1 [get_ports scan_en]

source constraints/walker.sdc
