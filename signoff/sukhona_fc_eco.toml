include = ["signoff/sukhona_fc.limits.toml", "signoff/sukhona_fc_bumps.toml", "signoff/sukhona_fc_eco_frozen.toml"]
design = "designs/sukhona_fc_eco.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/eco/synth/sukhona_fc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/sukhona_fc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the released top, whose ports, pins, outline, placement and clock tree it keeps"

[[mode]]
name = "func"
sdc = ["constraints/sukhona_fc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sukhona_fc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's segments are stitched after global placement"

[[macro]]
name = "walker"
lef = "build/sukhona_fc/walker/walker.lef"
gds = "build/walker/final.gds"
lib = { slow = "build/sukhona_fc/walker/walker_slow.lib", typical = "build/sukhona_fc/walker/walker_typical.lib", fast = "build/sukhona_fc/walker/walker_fast.lib" }

[[goal]]
figure = "bench_mlookups_per_s_masked"
min = 625.0

# The netlist difference adds 205 cells, six of them the mask registers, and
# the repair of the new enables' slew and load may buffer them with up to 32
# more (13 in the trial of the same edits).
[[goal]]
figure = "cells_added"
max = 237

# The difference retires 135 gates, and nothing else may go.
[[goal]]
figure = "cells_removed"
max = 135

# The difference and the scan and clock hook-up touch 430 nets. The router
# also rips up neighbours beside them in the window, which the bound allows
# up to as many again.
[[goal]]
figure = "nets_rerouted"
max = 860
