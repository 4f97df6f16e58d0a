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

# the stitch's own ports, which the top bench sees only through the top
[[extra_bench]]
top = "ofi_stitch_tb"
files = ["tb/ofi_stitch_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +gap=20 +stall=40"]

[[mode]]
name = "func"
sdc = ["constraints/ofi_stitch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_stitch.shift.sdc"]

# partition budgets, frozen from run B1 with the constraints: for each mode
# the loosest over the port groups, then each group at its own budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.08, 0.545]
output_ns = [0.03, 0.51]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.07, 0.635]

[[timing.port]]
name = "sx_data*"
modes = ["func"]
input_ns = [0.02, 0.635]

[[timing.port]]
name = "sx_valid"
modes = ["func"]
input_ns = [0.03, 0.575]

[[timing.port]]
name = "sx_last"
modes = ["func"]
input_ns = [0.035, 0.64]

[[timing.port]]
name = "sx_tile*"
modes = ["func"]
input_ns = [0.025, 0.63]

[[timing.port]]
name = "sx_ready"
modes = ["func"]
output_ns = [0.03, 0.745]

[[timing.port]]
name = "fo_data*"
modes = ["func"]
output_ns = [-0.005, 0.515]

[[timing.port]]
name = "fo_valid"
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "fo_last"
modes = ["func"]
output_ns = [-0.005, 0.53]

[[timing.port]]
name = "fo_user"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "fo_ready"
modes = ["func"]
input_ns = [0.01, 0.545]

[[timing.port]]
name = "st_frame_done"
modes = ["func"]
output_ns = [0.005, 0.51]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.673]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.08, 0.673]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.02, 0.673]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.08, 6]
output_ns = [0.03, 6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.07, 6]

[[timing.port]]
name = "sx_data*"
modes = ["shift"]
input_ns = [0.02, 6]

[[timing.port]]
name = "sx_valid"
modes = ["shift"]
input_ns = [0.03, 6]

[[timing.port]]
name = "sx_last"
modes = ["shift"]
input_ns = [0.035, 6]

[[timing.port]]
name = "sx_tile*"
modes = ["shift"]
input_ns = [0.025, 6]

[[timing.port]]
name = "sx_ready"
modes = ["shift"]
output_ns = [0.03, 6]

[[timing.port]]
name = "fo_data*"
modes = ["shift"]
output_ns = [-0.005, 6]

[[timing.port]]
name = "fo_valid"
modes = ["shift"]
output_ns = [0.0, 6]

[[timing.port]]
name = "fo_last"
modes = ["shift"]
output_ns = [-0.005, 6]

[[timing.port]]
name = "fo_user"
modes = ["shift"]
output_ns = [0.0, 6]

[[timing.port]]
name = "fo_ready"
modes = ["shift"]
input_ns = [0.01, 6]

[[timing.port]]
name = "st_frame_done"
modes = ["shift"]
output_ns = [0.005, 6]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.08, 6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.02, 6]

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

# the stitch's P1 power less its SRAM and register gates' savings, with about 15% to spare (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 16

[[allow]]
what = "unread_input"
names = ["sx_tile[11]", "sx_tile[16]"]
reason = "these are bits 0 and 5 of the block's node-column count; the count is even, since FRAME_WIDTH is even, and at most 32, and the stitch takes its 2 to 16 beats a pixel row from bits 4:1 modulo 16, so the two bits carry nothing it needs, while the port keeps the specification's field"
