include = "signoff/walker.limits.toml"
design = "designs/walker.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
[files]
synth = "build/walker/synth/walker.v"
def = "build/walker/final.def"
gds = "build/walker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walker_shift.sdc"]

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

# The walker keeps 280 ps behind each request and response pin, so the top's
# wiring has the rest of the cycle (the floorplan note derives it).
[[timing.port]]
name = "req_*"
input_ns = [0.020, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "resp_*"
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
