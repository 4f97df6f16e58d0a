include = "signoff/ofi_top.limits.toml"
design = "designs/ofi_top_eco.json"

# the patched top, synthesised, and the released routed top after the ECO
[files]
synth = "build/ofi_top_eco/synth.v"
def = "build/ofi_top_eco/final.def"
gds = "build/ofi_top_eco/final.gds"

# the released routed top, rebuilt by make from the committed files
[frozen]
start = "build/ofi_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "release 1.3.2 changes the ID register and CONFIG_PENDING on the metal layers alone, with two spare cells and one gate input moved to another net; the base layers, pins, outline and clock tree stay as released"

# goals derived in eco/README.rst from the spare mapping before the first run
[vars]
spares_used = "2"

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
max = 22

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

# hardened partitions, simulated as their RTL: the slice after its ECO, the stitch as released
[[macro]]
name = "ofi_slice"
lef = "build/ofi_slice_eco/views/ofi_slice.lef"
gds = "build/ofi_slice_eco/final.gds"
lib = { slow = "build/ofi_slice_eco/views/ofi_slice_slow.lib", typical = "build/ofi_slice_eco/views/ofi_slice_typical.lib", fast = "build/ofi_slice_eco/views/ofi_slice_fast.lib" }
report = "build/signoff/ofi_slice_eco/report.json"

[[macro]]
name = "ofi_stitch"
lef = "build/ofi_stitch/views/ofi_stitch.lef"
gds = "build/ofi_stitch/final.gds"
lib = { slow = "build/ofi_stitch/views/ofi_stitch_slow.lib", typical = "build/ofi_stitch/views/ofi_stitch_typical.lib", fast = "build/ofi_stitch/views/ofi_stitch_fast.lib" }
report = "build/signoff/ofi_stitch/report.json"

# a frame of ten tile columns, the only one whose bottom overlap words reach 64 and above
[[extra_bench]]
top = "ofi_frame_tb"
files = ["build/eco/src/tb/ofi_frame_tb.sv"]
plusargs = ["+frame=9 +seed=1 +cases=build/eco/src/tests/cases"]

# the directed case of release 1.3.1 and the STATUS reads of release 1.3.2,
# beside the bench's twelve runs
[[extra_bench]]
top = "ofi_tb"
files = [
  "build/eco/src/tb/cells/ICGx2_ASAP7_75t_R.v",
  "build/eco/src/tb/ofi_tb.sv"
]
plusargs = ["+test=fit_cutoff +seed=9 +cases=build/eco/src/tests/cases", "+test=config_pending +seed=10 +cases=build/eco/src/tests/cases"]

[[mode]]
name = "func"
sdc = ["constraints/ofi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofi_top.shift.sdc"]

# scan ports: half the period of the chain's clock outside
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# shift mode keeps the functional budgets of the streams and the bus
[[timing.port]]
name = "s_edge_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_seed_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_flow_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous at the pins; each passes a two-stage synchroniser of its own domain and acts synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "asynchronous at the pins; each passes a two-stage synchroniser of its own domain, whose output scan_en overrides, and acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.req*", "u_cfg_cross.ack*", "u_read_cross.req*", "u_read_cross.ack*", "u_event_cross.req*", "u_event_cross.ack*", "u_core_rst_sync.stage2*", "u_apb_rst_sync.stage2*"]
reason = "the requests and acknowledges of the level handshakes, and each domain's synchronised reset as the other domain's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold*", "u_apb_regs.read_select*", "u_read_cross.value*", "u_event_cross.carried*"]
reason = "configuration words, counter select, counter value and events, held from the request until the acknowledge and taken once the request or acknowledge has passed its synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flip-flops for scan flip-flops after the floorplan and stitches nine chains after global placement, eight of them through every partition's chain of the same number and then the top segment; the RTL ties the partitions' scan inputs and the top's scan_out low"

[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"

# the block on the bench workload with the specification's SRAM estimates, release 1.3's target
[[goal]]
figure = "power_mw"
max = 103

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets, and the specification has the block ignore address bits 1:0"
