set clock_period 10000
set input_budget 4000
set output_budget 4500

# scan_en is left free in shift mode, so that its tree to every SE pin, clock
# gate, SRAM enable and walker pin is timed at the shift clock under the
# input budget of 40% of the period. That covers the switch from shift to
# capture and back, which scan_en makes with a whole shift cycle to settle.
# The functional paths are timed here too, at 10 ns.
source constraints/sukhona_fc_1100.sdc
