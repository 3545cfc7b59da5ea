include = ["signoff/sukhona_fc.limits.toml", "signoff/sukhona_fc_bumps.toml"]
design = "designs/sukhona_fc.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/sukhona_fc/synth/sukhona_fc.v"
def = "build/sukhona_fc/final.def"
gds = "build/sukhona_fc/final.gds"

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
