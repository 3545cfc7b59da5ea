kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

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

# The neighbours' own delays, which do not shrink with the faster clock.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The bench counts lookups per thousand cycles, so the rate at 1.1 GHz is
# that figure times 1.1.
[[goal]]
figure = "mlookups_per_s_1100"
value = "bench_mlookups_per_s * 1.1"
min = 825.0

[[goal]]
figure = "mlookups_per_s_masked_1100"
value = "bench_mlookups_per_s_masked * 1.1"
min = 687.5

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 43

[[goal]]
figure = "bench_node_loop_cycles"
min = 4
max = 4

# The 4:5 outline of the largest walker of its goal, with room for a wider
# spine.
[[goal]]
figure = "die_area_um2"
max = 170000
