kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Full read rate at 1.1 GHz: the specified 4 and 6 mW at 1.0 GHz, scaled by
# the clock, since each read takes the same energy.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.4
macro_mw.fakeram7_64x256 = 6.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_node_loop_cycles"
min = 4
max = 4

[[goal]]
figure = "die_area_um2"
min = 32500
max = 33900
