# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# PORT ELECTRICAL
# The timing views leave the driving cell out, because the model would count
# it into every arc from the clock pin.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response
# The request inputs arrive as late as the top's spine delivers them at SS,
# and the responses leave the top what its path to the merge queues needs,
# both without the uncertainty, which the walker's own clock carries.
set requests [get_ports {rst_n req_*}]
set_input_delay {*}$outside -max 620 $requests
set_input_delay {*}$outside -min 20 $requests
set responses [get_ports resp_*]
set_output_delay {*}$outside -max 655 $responses
set_output_delay {*}$outside -min 0 $responses

# Scan
# scan_en reaches every flop and SRAM enable through a buffer tree, which a
# 280 ps share would put out of reach. It and the chain ends keep 350 ps, and
# they are timed for real only in shift mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
