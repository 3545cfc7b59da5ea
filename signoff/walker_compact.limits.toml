kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# Full read rate at 1.1 GHz. The 256x64 takes the specified 4 mW scaled by
# the clock. The specification gives no figure for the 256x256: it is taken
# as twice the 64x256's 6.6 mW, since it reads the same 256 bits on bitlines
# four times as long.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.4
macro_mw.fakeram7_256x256 = 13.2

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

# About 53% starting utilization over the possible standard-cell area.
[[goal]]
figure = "die_area_um2"
min = 19700
max = 20700
