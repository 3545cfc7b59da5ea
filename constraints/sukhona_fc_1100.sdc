# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set outputs [all_outputs]
# The timing views leave the driving cell out, because the model would count
# it into every arc from the clock pin.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 $outputs

# PARSER AND ACTION STAGE
# Both neighbours abut the south edge. Their own paths take 400 and 450 ps in
# the functional mode at any clock, and 40% and 45% of the shift period.
source /opt/signoff/sdc.tcl
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]

# A flat session of both levels names the register that the top's own run
# chose, because there the walkers' registers would move the mean.
if {[info exists port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins $port_reference]]
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
