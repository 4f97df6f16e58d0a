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

# partition budgets, frozen from run B1 with the constraints: for each mode
# the loosest over the port groups, then each group at its own budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.59]
output_ns = [0.02, 0.61]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.65]

[[timing.port]]
name = "dl_data*"
modes = ["func"]
input_ns = [0.01, 0.685]

[[timing.port]]
name = "dl_valid"
modes = ["func"]
input_ns = [0.025, 0.59]

[[timing.port]]
name = "dl_kind*"
modes = ["func"]
input_ns = [0.025, 0.6]

[[timing.port]]
name = "dl_last"
modes = ["func"]
input_ns = [0.02, 0.665]

[[timing.port]]
name = "dl_credit"
modes = ["func"]
output_ns = [0.02, 0.635]

[[timing.port]]
name = "cl_data*"
modes = ["func"]
output_ns = [-0.015, 0.665]

[[timing.port]]
name = "cl_valid"
modes = ["func"]
output_ns = [0.0, 0.79]

[[timing.port]]
name = "cl_last"
modes = ["func"]
output_ns = [-0.01, 0.61]

[[timing.port]]
name = "cl_ready"
modes = ["func"]
input_ns = [0.015, 0.65]

[[timing.port]]
name = "cfg_fit_thresh*"
modes = ["func"]
input_ns = [0.0, 0.765]

[[timing.port]]
name = "st_zero_node"
modes = ["func"]
output_ns = [0.01, 0.63]

[[timing.port]]
name = "st_fallback_node"
modes = ["func"]
output_ns = [0.01, 0.655]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.673]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.673]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.01, 0.673]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 6]
output_ns = [0.02, 6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 6]

[[timing.port]]
name = "dl_data*"
modes = ["shift"]
input_ns = [0.01, 6]

[[timing.port]]
name = "dl_valid"
modes = ["shift"]
input_ns = [0.025, 6]

[[timing.port]]
name = "dl_kind*"
modes = ["shift"]
input_ns = [0.025, 6]

[[timing.port]]
name = "dl_last"
modes = ["shift"]
input_ns = [0.02, 6]

[[timing.port]]
name = "dl_credit"
modes = ["shift"]
output_ns = [0.02, 6]

[[timing.port]]
name = "cl_data*"
modes = ["shift"]
output_ns = [-0.015, 6]

[[timing.port]]
name = "cl_valid"
modes = ["shift"]
output_ns = [0.0, 6]

[[timing.port]]
name = "cl_last"
modes = ["shift"]
output_ns = [-0.01, 6]

[[timing.port]]
name = "cl_ready"
modes = ["shift"]
input_ns = [0.015, 6]

[[timing.port]]
name = "cfg_fit_thresh*"
modes = ["shift"]
input_ns = [0.0, 6]

[[timing.port]]
name = "st_zero_node"
modes = ["shift"]
output_ns = [0.01, 6]

[[timing.port]]
name = "st_fallback_node"
modes = ["shift"]
output_ns = [0.01, 6]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.01, 6]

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

# the slice's P1 power less its SRAM and register gates' savings, with about 15% to spare (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 25
