include = "signoff/walker_1100.limits.toml"
design = "designs/walker_1100.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[files]
synth = "build/walker_1100/synth/walker.v"
def = "build/walker_1100/final.def"
gds = "build/walker_1100/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/walker_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walker_1100_shift.sdc"]

[[allow]]
what = "constant_output"
names = ["resp_data[42]", "resp_data[43]"]
reason = "bits 43:42 of a walker response are specified as zero (walker port note, response fields)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "*"
input_ns = [0.020, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The request inputs arrive as late as the top's spine delivers them at SS,
# and the responses leave the top what its merge path needs (the walker port
# note derives both for this grade).
[[timing.port]]
name = "req_*"
input_ns = [0.020, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "resp_*"
output_ns = [0.0, 0.655]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
