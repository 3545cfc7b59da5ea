include = ["signoff/sukhona_fc_1100.limits.toml", "signoff/sukhona_fc_1100_bumps.toml", "signoff/sukhona_fc_1100_eco_frozen.toml"]
design = "designs/sukhona_fc_1100_eco.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/mask_read/synth/sukhona_fc.v"
def = "build/mask_read/final.def"
gds = "build/mask_read/final.gds"

# Release 1.4 changes release 1.3's top in the metal layers alone: spare
# gates are wired in on M2 to M7 and V1 to V6, and nothing else moves.
[frozen]
start = "build/sukhona_fc_1100/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V7", "V8", "V9", "M8", "M9"]
reason = "release 1.4 is a metal-only change on release 1.3's masks: every cell keeps its master, place and orientation, the pins and the clock tree stay, and M1 with the supply layers V7 to V9, M8 and M9 above the signals keep their shapes. The change's own nets (the spare mapping's net list) are excepted, because every rewired cell pin needs a new VIA12 whose M1 landing lies inside the pin's shape and which the check counts as M1 wiring of its net. Every other net's M1 stays frozen, and the GDS layer comparison holds the M1 mask of the whole top"

[[mode]]
name = "func"
sdc = ["constraints/sukhona_fc_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sukhona_fc_1100_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's segments are stitched after global placement"

[[macro]]
name = "walker"
lef = "build/sukhona_fc_1100/walker/walker.lef"
gds = "build/walker_1100/final.gds"
lib = { slow = "build/sukhona_fc_1100/walker/walker_slow.lib", typical = "build/sukhona_fc_1100/walker/walker_typical.lib", fast = "build/sukhona_fc_1100/walker/walker_fast.lib" }

# A metal-only change adds, removes, resizes and moves no cell: it rewires
# spares that stand in the base layers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's own net list (build/mask_read/patch/nets.txt, from the spare
# mapping): 48 new nets, the nets whose loads move to them, the inputs that
# the spares take and the tie nets that they leave. No other net may be
# routed again.
[[goal]]
figure = "nets_rerouted"
max = 140
