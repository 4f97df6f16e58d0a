include = ["signoff/ofi_stitch.limits.toml", "signoff/ofi_stitch.sources.toml"]
design = "designs/ofi_stitch.json"

[files]
synth = "build/ofi_stitch/synth.v"
def = "build/ofi_stitch/final.def"
gds = "build/ofi_stitch/final.gds"

# macros of the stitch, and those of the rest of the RTL that the top bench needs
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
sdc = ["constraints/ofi_stitch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_stitch.shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["sx_tile[11]", "sx_tile[16]"]
reason = "these are bits 0 and 5 of the block's node-column count; the count is even, since FRAME_WIDTH is even, and at most 32, and the stitch takes its 2 to 16 beats a pixel row from bits 4:1 modulo 16, so the two bits carry nothing it needs, while the port keeps the specification's field"
