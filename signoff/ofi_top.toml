include = "signoff/ofi_top.limits.toml"
design = "designs/ofi_top.json"

[files]
synth = "build/ofi_top/synth.v"
def = "build/ofi_top/final.def"
gds = "build/ofi_top/final.gds"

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

# hardened partitions, simulated as their RTL
[[macro]]
name = "ofi_slice"
lef = "build/ofi_slice/views/ofi_slice.lef"
gds = "build/ofi_slice/final.gds"
lib = { slow = "build/ofi_slice/views/ofi_slice_slow.lib", typical = "build/ofi_slice/views/ofi_slice_typical.lib", fast = "build/ofi_slice/views/ofi_slice_fast.lib" }

[[macro]]
name = "ofi_stitch"
lef = "build/ofi_stitch/views/ofi_stitch.lef"
gds = "build/ofi_stitch/final.gds"
lib = { slow = "build/ofi_stitch/views/ofi_stitch_slow.lib", typical = "build/ofi_stitch/views/ofi_stitch_typical.lib", fast = "build/ofi_stitch/views/ofi_stitch_fast.lib" }

# a frame of ten tile columns, the only one whose bottom overlap words reach 64 and above
[[extra_bench]]
top = "ofi_frame_tb"
files = ["tb/ofi_frame_tb.sv"]
plusargs = ["+frame=9 +seed=1"]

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
workload = "test=workload"

# the block on the bench workload with the specification's SRAM estimates, release 1.2's target (doc/plan.rst, Power)
[[goal]]
figure = "power_mw"
max = 135

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets, and the specification has the block ignore address bits 1:0"
