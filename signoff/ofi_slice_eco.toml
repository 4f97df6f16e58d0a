include = ["signoff/ofi_slice.limits.toml", "signoff/ofi_slice.sources.toml"]
design = "designs/ofi_slice_eco.json"

# the patched slice, synthesised, and the released routed slice after the ECO
[files]
synth = "build/ofi_slice_eco/synth.v"
def = "build/ofi_slice_eco/final.def"
gds = "build/ofi_slice_eco/final.gds"

# the released routed slice, rebuilt by make from the committed files
[frozen]
start = "build/ofi_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.3.1 changes the fit rule on the metal layers alone, with three spare cells; the base layers, pins, outline and clock tree stay as released"

# goals derived in eco/README.rst from the spare mapping before the first run
[vars]
spares_used = "3"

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

[[goal]]
figure = "nets_rerouted"
max = 18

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

# the directed case of release 1.3.1, beside the bench's twelve runs
[[extra_bench]]
top = "ofi_tb"
files = [
  "build/eco/src/rtl/common/ofi_ram_128x64.sv",
  "build/eco/src/rtl/common/ofi_rst_sync.sv",
  "build/eco/src/rtl/common/ofi_sync.sv",
  "build/eco/src/rtl/stitch/ofi_stitch.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_blend.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_input.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_mix.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_overlap.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_pack.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_rows.sv",
  "build/eco/src/rtl/stitch/ofi_stitch_upsample.sv",
  "build/eco/src/rtl/top/ofi_apb_regs.sv",
  "build/eco/src/rtl/top/ofi_cfg_cross.sv",
  "build/eco/src/rtl/top/ofi_collect.sv",
  "build/eco/src/rtl/top/ofi_core_stats.sv",
  "build/eco/src/rtl/top/ofi_dispatch.sv",
  "build/eco/src/rtl/top/ofi_event_cross.sv",
  "build/eco/src/rtl/top/ofi_read_cross.sv",
  "build/eco/src/rtl/top/ofi_skid.sv",
  "build/eco/src/rtl/top/ofi_tile_fifo.sv",
  "build/eco/src/rtl/top/ofi_top.sv",
  "build/eco/src/tb/cells/ICGx2_ASAP7_75t_R.v",
  "build/eco/src/tb/ofi_tb.sv"
]
plusargs = ["+test=fit_cutoff +seed=9 +cases=build/eco/src/tests/cases"]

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
workload = "+test=workload +cases=build/eco/src/tests/cases"

# the slice's P1 power less its SRAM and register gates' savings, with about 15% to spare (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 25
