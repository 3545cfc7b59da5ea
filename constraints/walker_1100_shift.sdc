set clock_period 10000

# scan_en is left free in shift mode, so that its tree to every SE pin, clock
# gate and SRAM enable is timed at the shift clock. That covers the switch
# from shift to capture and back, which scan_en makes with a whole shift
# cycle to settle. The functional paths are timed here too, at 10 ns.
source constraints/walker_1100.sdc
