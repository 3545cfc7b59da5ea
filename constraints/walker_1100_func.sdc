set clock_period 909

# Functional mode holds scan_en low, so the scan flops take D and the SRAM
# wrappers pass their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/walker_1100.sdc
