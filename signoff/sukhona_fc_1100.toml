include = ["signoff/sukhona_fc_1100.limits.toml", "signoff/sukhona_fc_1100_bumps.toml"]
design = "designs/sukhona_fc_1100.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/sukhona_fc_1100/synth/sukhona_fc.v"
def = "build/sukhona_fc_1100/final.def"
gds = "build/sukhona_fc_1100/final.gds"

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
