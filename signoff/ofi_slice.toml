include = ["signoff/ofi_slice.limits.toml", "signoff/ofi_slice.sources.toml"]
design = "designs/ofi_slice.json"

[files]
synth = "build/ofi_slice/synth.v"
def = "build/ofi_slice/final.def"
gds = "build/ofi_slice/final.gds"

# macros of the slice, and those of the rest of the RTL that the top bench needs
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ofi_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_slice.shift.sdc"]

# partition budget: 60% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.673]
output_ns = [0.0, 0.673]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops after the floorplan and stitches eight chains after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
