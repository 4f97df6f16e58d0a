Ravine-OFI implementation plan
==============================

Ravine-OFI is the dense optical-flow interpolator of the perception SoC. One
block serves four 1080p60 cameras on a 960x540-node grid. It takes edge costs
and seeds for 32x32-node tiles from the SoC's DMA, propagates geodesic cost
from the seeds, fits a weighted affine model at every node and returns
blended, 2x upsampled flow. It is built in ASAP7 at 891 MHz as three levels:
four copies of one hardened slice, one hardened stitch partition and the top
that holds them. The functional behaviour at the ports is given in the
interface specification (doc/interface.rst). This document gives the
partitioning, the schedule, the clocks, the budgets and the floorplan, and
derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - SRAMs
   * - top
     - ``ofi_top``
     - 1
     - 6,100 of its own
     - none
   * - slice
     - ``ofi_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 28,500
     - 4x 256x128, 256x32, 256x34 for each fit lane
   * - stitch
     - ``ofi_stitch``
     - 1 (``u_stitch``)
     - 14,900
     - 4x 256x128, 128x64

The block holds about 135,000 cells and 29 SRAMs with one fit lane. The slice
parameter ``FIT_LANES`` (1 or 2) is the sizing parameter. A second lane adds a
fit datapath and a second 256x34 in every slice, 33 SRAMs in all. The planned
cells are the sizes corrected from the first synthesis, and `Cell counts`_
gives the first plan, the counts measured, the lane count chosen from them and
the reason for each correction.

Tile rate and schedule
----------------------

A frame is cut into tiles of 32x32 nodes at a stride of 28, 35 columns by 20
rows, 700 tiles a frame. Four cameras at 60 frames a second give 168,000
tiles a second, 42,000 for each slice, so each slice has 21,214 cycles of
891 MHz for a tile. A slice must finish a tile within 16,500 cycles, which is
a load of 78% and leaves room for stalls on the output.

.. list-table:: Slice schedule with one fit lane
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - sweeps 1 to 3
     - 1,024 nodes each at 2 cycles a node
     - 6,144
   * - sweep 4 and fit
     - the fit follows the backward sweep two rows behind, 8 seed reads a
       node, so the sweep waits for the fit
     - 8,320
   * - seed intake
     - 256 seeds on one node are merged one a cycle
     - at most 254
   * - drain
     - 1,024 results at one a cycle on ``cl_``, ahead of the next tile's
       first sweep
     - at most 1,024
   * - fill, drain and reversals
     - pipeline fill at each sweep reversal
     - about 100
   * - total
     -
     - at most 15,842

The sweep loop sets the node rate. A node's new list passes a saturating
cost add and a 16-into-8 merge with duplicate removal, and the next node's
merge needs it two cycles later (2.244 ns), with one register inside the
loop. The merge of the node's own list with its upper neighbour's (and the
seeds in the first sweep) is done ahead in a second merge unit, outside the
loop. Because the loop is a recursion over the raster, pipelining cannot
shorten it beyond two cycles.

Loading is hidden. A tile's edge costs are written into the 256x32 during the
previous tile's fit, once the fourth sweep has read its last edge costs, and
a tile's seeds are
written into the 256x34 once the previous fit has ended. Each edge beat
carries 16 nodes, four words of the 256x32, so edge beats are accepted at
one every four cycles while a slice loads: 256 cycles a tile, well inside the
8,320 cycles of the fit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Level
     - Macro
     - Count
     - Wrapper
   * - seed lists
     - slice
     - ``fakeram_256x128``
     - 4
     - ``ofi_ram_256x128``
   * - edge costs
     - slice
     - ``fakeram7_256x32``
     - 1
     - ``ofi_ram_256x32``
   * - seeds
     - slice
     - ``fakeram7_256x34``
     - 1 for each fit lane
     - ``ofi_ram_256x34``
   * - bottom overlap
     - stitch
     - ``fakeram_256x128``
     - 4
     - ``ofi_ram_256x128``
   * - right overlap
     - stitch
     - ``fakeram7_128x64``
     - 1
     - ``ofi_ram_128x64``

The list banks are indexed by row, bank ``y mod 4`` at address
``32*(y div 4) + x``, so a node, its upper neighbour and the rows the fit
writes two rows behind always fall in different banks. Each bank sees at most
one read and one write for each node of a sweep.

The macros have a single port, no write mask, a read 218 ps after the clock
and typical timing views only. They carry a 10% derate in every corner, and
every figure that rests on them is an estimate. The project's behavioural
models (tb/macros) replace the kit's, which OR a write into the old word or
are empty stubs. The models return X after a cycle without chip enable, and
the RTL never uses read data from a cycle without a read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Uncertainty
     - Use
   * - ``clk``
     - ``clk``
     - 891 MHz (1.122 ns)
     - 34 ps setup, 8 ps hold
     - all logic but the APB registers
   * - ``pclk``
     - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 34 ps setup, 8 ps hold
     - APB registers

``clk`` is six times the 148.5 MHz pixel clock. There are two modes. In
``func`` the clocks run as above and ``scan_en`` is 0. In ``shift`` both clocks
run at 100 MHz, and ``scan_en`` is 1 while the chains shift and 0 for a
capture.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
passes a two-stage synchroniser in its own domain and acts synchronously.
The reset synchronisers are the only registers without a reset of their own.
Clock gates are held open during reset so that gated registers see it.

The minimum reset lengths follow from what each reset must clear. The
synchronised core reset asserts after at most two ``clk`` edges (2.2 ns) and
clears every pipeline in one further cycle. The APB domain must see it through
its own synchroniser, which takes up to three ``pclk`` edges (30 ns), to
return the crossings to idle and to answer accesses with an error. The sum,
33.4 ns, is rounded up to 40 ns for ``rst_n``. The APB reset needs two ``pclk``
edges to assert, one ``pclk`` cycle of logic and three ``clk`` cycles for the
core to see it (33.4 ns), and is held for 50 ns so that a pulse that starts
just after a ``pclk`` edge still spans the synchroniser.

The crossings are level four-phase handshakes. A request stays high with its
data held until the acknowledge returns, and both return to 0 while either
side is in reset. A request raised while the other side is in reset is
answered after its release, so no request is lost and no toggle needs
re-basing. Each handshake path is bounded by a maximum delay of one ``clk``
period.

Scan
----

Every register is scanned, the spare flip-flops aside (Spare cells). Each partition has eight chains (``scan_in[7:0]``,
``scan_out[7:0]``). The top has nine: eight ``clk`` chains that pass through the
matching chain of each slice and the stitch and then a top segment, and one
``pclk`` chain, so no chain mixes clocks. No chain ends on a synchroniser's
first stage. Clock gates are ``ICGx2`` cells behind ``ofi_icg`` with their test
enable on ``scan_en``. The scan ports stand in the RTL with their outputs tied
low until the flow stitches the chains. The reset synchronisers are forced
released while ``scan_en`` is high, so that shifting never clears a chain.

Power
-----

Release 1.2 cuts the block's power on the bench workload from the 170.2 mW
that run P1 measured at SS, with the specification's SRAM estimates, to at
most 135 mW. Run P1 is release 1.1 folded into the sources and built through
the unchanged flow; its breakdown is in ``runs/P1-power-baseline.rst``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mW at SS
     - Slice
     - Stitch
     - Top, own cells
     - Block
   * - SRAMs, Liberty (clock pins 69.53)
     - 15.38
     - 12.64
     - 0
     - 74.17
   * - SRAMs, fixed estimates
     - 12.40
     - 11.00
     - 0
     - 60.60
   * - clock tree and clock nets
     - 1.63
     - 1.33
     - 0.74
     - 8.60
   * - register clock pins
     - 3.05
     - 2.88
     - 1.25
     - 16.32
   * - other sequential and combinational
     - 2.48
     - 0.34
     - 0.24
     - 10.50
   * - total
     - 34.94
     - 28.18
     - 2.23
     - 170.18

The block's column is the top's own cells plus four slices and the stitch.
Sign-off's ``power_mw`` adds the specification's fixed estimate of each macro
to the power that the macro's Liberty view gives on the workload, so every
SRAM is counted in both rows. The release target is stated on that figure,
and the plan keeps it. Without the fixed estimates, P1 is 109.6 mW.

Leakage is 1.5 mW of the logic's 35.4 mW, two thirds of it in SLVT cells.

The SRAMs' Liberty views charge 1.345 pJ on each clock edge, rising and
falling, whatever ``ce_in`` holds, which is 2.397 mW a macro at 891 MHz and
69.5 mW over the 29 macros. No SRAM clock was gated, and only the fit's
registers stood behind clock gates.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through its own ``ofi_icg``, enabled by the
macro's ``ce`` and opened by ``scan_en``. The macro is then clocked only in the
cycles in which it is accessed, and its Liberty charge falls with its share of
such cycles, which the bench workload gives (``make activity``):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Count
     - Cycles with ``ce_in`` high
     - Saving
   * - slice list banks (256x128)
     - 16
     - 20.4% to 20.9%
     - 30.4 mW
   * - slice edge costs (256x32)
     - 4
     - 28.4%
     - 6.9 mW
   * - slice seeds (256x34)
     - 4
     - 23.4% to 33.2%
     - 6.7 mW
   * - stitch bottom overlap (256x128)
     - 4
     - 0.2%
     - 9.6 mW
   * - stitch right overlap (128x64)
     - 1
     - 2.2%
     - 2.3 mW
   * - all
     - 29
     -
     - 55.9 mW

The saving of a macro is 2.397 mW times the share of cycles without an
access. A gate's own clock pin costs 0.4 to 1.1 uW, closed or open, too little
to show in the table. The shares are the workload's, whose nodes ask fewer
than eight seed reads on average and whose frames end in idle input. At eight
seed reads a node and one tile per 21,214 cycles, a seed macro is accessed in
at least 39.8% of the cycles and saves 5.8 mW rather than 6.7 mW.

The gate follows ``ce`` alone and is not opened by reset, unlike the gates in
front of registers. A macro has no reset to see, so an open gate would only
clock idle macros. Every SRAM's ``ce`` comes from registers that reset to 0,
except that the edge-cost and seed macros take theirs from the ``dl_`` inputs.
At the first edge of a core reset the dispatch's link register may still hold
a beat that it accepted before, so that macro may write one word at that edge.
The reset discards the beat's tile, and the word is written over before it is
read. In
``shift`` mode ``scan_en`` opens the gate, as it opens every other gate, so
that the gated clock toggles in every shift cycle whatever the enable's
registers hold while they shift. The macros are not part of any chain, and
their contents are not kept across a scan test.

The gate's enable is the macro's ``ce``, which must also meet the gate's setup.
The gate stands next to the macro's clock pin and is clocked from the nearest
leaf of the register tree, as the macro was before, so the macro's clock comes
one gate delay after its registers' clock. The enables of the edge-cost and
seed macros come from the ``dl_`` inputs in the same cycle; their slack is
given in the run records.

The simulation models return X after an edge without ``ce``. A gated macro
gets no such edge and holds its last read data, which would hide a stray use
of read data whenever the held word is right. The four-state bench runs
(``make sim`` and ``make compare-ports``) therefore bind
``tb/checks/ofi_sram_reads.sv`` into every SRAM wrapper. It forces the
wrapper's ``rdata`` to X in every cycle after an edge that was not a read
(``ce`` high and ``we`` low) and releases it after a read, which is stricter
than the ungated models, since these gave the old word after a write. The
sign-off runs the design description's bench in Verilator, which has two
states, so the check is left out of that bench and the sign-off's bench run
cannot see such a fault. The activity run leaves it out as well, because it
counts the toggles of the words that the macros really hold. The RTL never
uses read data from a cycle without a read.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every register group that loads in under half of its clock's cycles on the
bench workload stands behind an ``ofi_icg``, with the exceptions below.
A group is one RTL register of one instance. Its load share is measured as
the share of clock edges, out of reset, at which any of its bits takes a new
value (``make activity``), which is the least that a gate's enable must cover.

Registers that load under the same condition share one gate, and the gate's
enable is exactly the condition under which the register loads, so that each
unit's ports are unchanged in every cycle. The gate is held open during reset,
so a gated register with a reset still sees it, and ``scan_en`` opens it in
``shift`` mode so that every chain shifts on every clock edge.

In run P1 a flip-flop's clock pin drew 0.68 uW on average and its share of the
leaf nets 0.19 uW, 0.87 uW in all. A gate draws 0.4 uW while closed and about
1.1 uW while open, and saves its registers' 0.87 uW each in the cycles in which
it is closed. With a load share of one half, three flip-flops save 1.3 uW
against the gate's 1.1 uW, so a gate pays for itself from three flip-flops and
smaller groups are left ungated.

The exceptions are:

* groups of one or two flip-flops;
* registers that the RTL loads in every cycle, such as the fit's arithmetic
  stages and accumulators, the core counters and the stream skids' hold
  registers, whose values merely repeat; a gate would need an enable computed
  from the data itself, which is ready no earlier than the data;
* the synchronisers of the clock-domain crossings and of the resets, which
  must sample every edge;
* the registers that launch or take a partition's or the top's ports (the
  slices' ``cl_data``, the collection's link and output skids, the stitch's
  ``sx_`` skid and the egress), which stay on the free clock whose arrival the
  frozen port budgets assume;
* groups whose load condition is itself the end of a long path and would
  leave the gate's enable no time in the cycle; each such group is listed
  in the run record of the release run with its enable's slack;
* the top's own registers. Gated, they took 1,365 hold buffers in a trial
  layout, mostly behind the dispatch and the egress, and layout added 4,288
  cells to the top against the release's 3,600; ungated, 617 and 3,512. Their
  1,589 flip-flops in low-activity groups draw about 1.4 mW, of which gates
  would save about 1.1 mW.

In run P1, 18,092 of the block's 24,072 flip-flops were in groups of three or
more that load in under half of the cycles and stood behind no gate: 1,589 in
the top, 3,231 in each slice and 3,579 in the stitch. At 0.87 uW each they drew
15.7 mW, and gates that stand open in a fifth of the cycles save about 12.6 mW
of it (12.8 mW with the stitch's own 1.02 uW a flip-flop). ``scripts/gating_share.py`` reports, per unit
and level, the share of flip-flops behind a gate in a netlist (``make
gating``).

Top level, Vt and size
~~~~~~~~~~~~~~~~~~~~~~

Layout added 5,178 cells to the top's 5,695 in run P1, taps and end caps
aside, against a goal of at most 3,600. Three causes account for most of them.

* The four ``dl_`` links took 2,243 buffers from design and setup repair,
  about 17 a bit. Each bit leaves one dispatch register and reaches four slice
  pins, the lower two across the upper slices on M7. The links get a repeater
  plan of their own, sized from M7's resistance and capacitance, the four
  sinks and the link budget, placed by the flow by query and kept out of the
  repairs (`Top-level repeaters and hold`_).
* The dispatch's stream inputs took 515 hold buffers at the clock tree stage,
  yet sign-off read their hold at +25.6 ps and more after routing. They are
  mended at their cause, the ingress registers' clock arrival against the
  flow's timer, and a hold recovery step on the routed database takes out
  the buffers that the layout's hold margin does not need.
* The scan links took about 280 hold buffers, because neighbouring
  flip-flops of a chain sat on different clock leaves. The chains are ordered
  by clock leaf after the clock tree.

After routing, a recovery stage on every level swaps cells to a higher
threshold voltage and a smaller size wherever setup keeps its guard band, and
hold its layout margin. Leakage was 1.5 mW in run P1, so this stage saves
little power, but it keeps every level's SLVT share at or below release 1.1's
(11.7% slice, 1.9% stitch, 4.7% top).

The ``cl_`` links, which the top's layout does not bound, went over their
frozen budget on two sides in run P1 (``u_slice3/cl_data[24]`` by 52.6 ps),
where the repair had spent the slack that the slice's view leaves inside on
the lower slices' return path. With the ``dl_`` links' repeaters the strip is
less crowded, and the budget check on the layouts below met every side.

Goals
~~~~~

The goals below stand in the sign-off configurations as ``[[goal]] figure =
"power_mw"``. Each partition's is its P1 power less the savings above, with
about 15% to spare for the gates' enable logic and for hold buffers at the
later SRAM clocks. The top's is the release target, against an expected
102.6 mW, with the top's own registers ungated (see the exceptions above).

.. list-table::
   :header-rows: 1

   * - Level
     - P1
     - SRAM gates
     - Register gates
     - Expected
     - Goal
   * - slice
     - 34.9 mW
     - 11.0 mW
     - 2.2 mW
     - 21.7 mW
     - 25 mW
   * - stitch
     - 28.2 mW
     - 11.9 mW
     - 2.9 mW
     - 13.4 mW
     - 16 mW
   * - top, with the partitions
     - 170.2 mW
     - 55.9 mW
     - 11.7 mW
     - 102.6 mW
     - 135 mW

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - sweep loop
     - 2 cycles (2.244 ns) for cost add and merge, one register inside the
       loop
   * - dispatch
     - every word of a beat written at most 5 edges after the pins accept
       it: ingress register (edge 1), word 0 and the slice's staging register
       (edge 2), words 1 to 3 (edges 3 to 5)
   * - partition ports
     - first pass: 60% outside (673 ps), 40% inside (449 ps); frozen: the
       middle of each port group's measured window (below)
   * - SRAM read
     - 218 ps after the clock plus 10% derate, registered before any
       arithmetic
   * - APB to core
     - handshakes bounded by one ``clk`` period

Top ports are registered in the top strip, so the stream budgets (450 ps for
edge costs, 500 ps for seeds, 560 ps for flow, 4.5 ns for APB) close inside
the top alone.

Partition ports are registered on both sides, except ``dl_``, which the top's
ingress register drives straight into the slices' SRAM write ports and
staging registers. That path is the longest at the top. From the top strip to
a lower slice it crosses an upper slice on M7 (about 170 um) and drops to M5
in the channel. A single budget must fit both that route and the short route
to an upper slice, since all four contexts share one slice abstract and one
constraint set. The first budget therefore gave the outside 673 ps, enough for
the ingress clock-to-output, about 170 um of buffered M7 and the drop, and the
inside 449 ps for the pin-to-SRAM path and the SRAM's setup.

The budgets were rebudgeted once from flat timing with extracted parasitics
on the first full pass's layouts (run B1) and are now frozen. The top was
timed with every partition's routed netlist and parasitics linked in, in both
modes at SS and FF. For each port the worst path through it gives the arrival
where it crosses the partition's edge, counted from the mean clock arrival at
that partition's registers as the partition's constraints count it, and its
slack. Each path so bounds the port's outside delay from both sides: it must
cover the outside's share, and leave the inside its share. Over every
context of the partition (the four slices share one set) the largest lower
bound and the smallest upper bound make a window, and the budget is its
middle, so that each side keeps half of the narrowest window. Setup budgets
(``-max``) come from functional mode and are rounded up to 5 ps; hold budgets
(``-min``) come from both modes at both corners, since one number serves every
corner, and are rounded down. The scan ports keep 60% of the period in
functional mode, since only shift mode times them, and shift mode keeps 60% of
its 10 ns period on every port.

Every group had ``-max 673`` and ``-min 0`` before; the frozen budgets (ps of
outside delay) and their windows, from the outside's largest share to the
most that the inside leaves, are below. ``scan_en`` is held at 0 in
functional mode, is timed as an input in shift mode, and keeps ``-min 0``.

=========  ====================  ===  ===============  ========  ===============  ========
Partition  Port group            Dir  ``-max`` window  ``-max``  ``-min`` window  ``-min``
=========  ====================  ===  ===============  ========  ===============  ========
slice      ``cfg_fit_thresh``    in   641.9 to 887.5   765       -35.6 to 40.0    0
slice      ``cl_data``           out  590.2 to 734.5   665       -40.6 to 13.3    -15
slice      ``cl_last``           out  393.0 to 822.0   610       -58.8 to 47.0    -10
slice      ``cl_ready``          in   543.4 to 753.3   650       -35.4 to 73.7    15
slice      ``cl_valid``          out  731.1 to 844.8   790       -49.6 to 49.7    0
slice      ``dl_credit``         out  375.9 to 892.7   635       -27.0 to 71.4    20
slice      ``dl_data``           in   643.5 to 721.2   685       -26.7 to 49.8    10
slice      ``dl_kind``           in   465.2 to 727.3   600       -33.8 to 88.7    25
slice      ``dl_last``           in   474.4 to 852.6   665       -55.9 to 103.2   20
slice      ``dl_valid``          in   447.0 to 729.0   590       -36.7 to 94.8    25
slice      ``rst_n``             in   521.2 to 772.6   650       -28.5 to 73.9    20
slice      ``scan_in``           in   shift only       673 kept  -20.0 to 28.3    0
slice      ``scan_out``          out  shift only       673 kept  -38.1 to 59.4    10
slice      ``st_fallback_node``  out  435.8 to 868.3   655       -42.3 to 62.5    10
slice      ``st_zero_node``      out  402.5 to 853.1   630       -48.7 to 77.6    10
stitch     ``fo_data``           out  173.5 to 851.7   515       -38.1 to 30.9    -5
stitch     ``fo_last``           out  166.5 to 890.6   530       -39.3 to 36.8    -5
stitch     ``fo_ready``          in   314.6 to 768.5   545       -52.6 to 81.6    10
stitch     ``fo_user``           out  161.9 to 892.5   530       -38.7 to 39.4    0
stitch     ``fo_valid``          out  263.0 to 864.6   565       -45.8 to 51.3    0
stitch     ``rst_n``             in   454.9 to 808.9   635       -51.4 to 194.1   70
stitch     ``scan_in``           in   shift only       673 kept  -34.2 to 198.6   80
stitch     ``scan_out``          out  shift only       673 kept  -42.4 to 5.1     -20
stitch     ``st_frame_done``     out  145.5 to 872.0   510       -45.7 to 55.7    5
stitch     ``sx_data``           in   424.3 to 837.7   635       -28.2 to 74.9    20
stitch     ``sx_last``           in   373.5 to 898.2   640       -35.2 to 115.2   35
stitch     ``sx_ready``          out  615.3 to 865.8   745       -50.6 to 116.9   30
stitch     ``sx_tile``           in   397.4 to 858.6   630       -27.8 to 83.9    25
stitch     ``sx_valid``          in   343.5 to 806.0   575       -39.2 to 100.0   30
=========  ====================  ===  ===============  ========  ===============  ========

The narrowest setup window is the slice's ``dl_data``: its outside share is
643.5 ps (from the dispatch's register in the top strip to the edge of
``u_slice3``), and its inside needs up to 366.8 ps (to the write data of the
edge-cost memory in ``u_slice2``), which leaves 77.7 ps between them; the
frozen 685 ps gives the outside 41.5 ps and the inside 36.2 ps of it. The
lower slices' ``cl_valid`` reaches the collection in the top strip with an
outside share of 731.1 ps, more than the first budget gave, so its budget
rises to 790 ps. The stitch's outputs reach the egress register in the top
strip directly above them, so their outside shares are small and the stitch's
inside gains up to 163 ps. The narrowest hold windows are the stitch's
``scan_out`` (47.5 ps), the slice's ``scan_in`` (48.3 ps) and the slice's
``cl_data`` (53.9 ps, with the top's capture close to its hold limit), where
the budget of -15 ps asks the slice to hold its data 15 ps (and the 8 ps
uncertainty) past the mean clock
arrival. The full table, with the context and run that set each bound, is in
the run's record.

The frozen budgets are held against the routed levels by ``make
check-budgets``, one of the project's own checks. It times the top flat in
both modes at SS and FF, measures every port as above, and compares both sides
of each port group in each context with the budget of that mode. For ``-max``
the outside's share must not exceed the budget, and the budget must not
exceed what the inside leaves, which is the outside share plus the path's
slack (the inside's own need is the period less the setup uncertainty less
that figure). For ``-min`` the outside's earliest arrival must not fall below
the budget, and the budget must not fall below what the inside needs, which
is the outside's earliest less the hold slack for an input, and the hold
uncertainty less the inside's earliest arrival for an output. Any negative
slack on either side fails the check. The scan ports' ``-max`` is compared in
shift mode only. Ports that no path crosses in a run (``scan_en`` in
functional mode, and bits 11 and 16 of the stitch's ``sx_tile``, which the
stitch leaves unused) are listed in the report and not compared. On the
layouts of run F2 the check fails on the one overrun that run B1's record
lists, the top's share of 691.9 ps to ``u_slice3``'s ``dl_data[121]``. The
worst slack of each side on those layouts, in ps:

==========  ================  ===============  ================  ===============
Instance    ``-max`` outside  ``-max`` inside  ``-min`` outside  ``-min`` inside
==========  ================  ===============  ================  ===============
u_slice0    180.4             72.9             21.5              9.9
u_slice1    99.6              54.5             24.9              22.1
u_slice2    46.1              50.6             69.9              25.4
u_slice3    -6.9              53.4             71.1              29.5
u_stitch    206.3             159.2            36.6              23.7
==========  ================  ===============  ================  ===============

Floorplan
---------

The die is a rectangle of about 1.3:1 with the long side north. All three
streams sit on the north edge in the DMA's order, ``s_edge_`` in the west part,
``s_seed_`` in the middle and ``m_flow_`` in the east part above the stitch.
APB, clocks, resets and scan enter on the west edge. A top strip under the
north edge holds the ingress, dispatch, collection, egress and APB logic. The
slices form a 2x2 group in the west part, the right pair mirrored about the
vertical axis (``MY``), and the stitch takes the east column.

.. code-block:: text

    north: s_edge_ ............ s_seed_ ............ m_flow_
    +-------------------------------------------------------+
    | top strip: ingress, dispatch, collection, egress, APB |
    +------------+--+------------+--+-----------------------+
    |  u_slice0  |  |  u_slice1  |  |                       |
    |    (R0)    |  |    (MY)    |  |       u_stitch        |
    +------------+  +------------+  |                       |
    |  12 um channel               |  |                       |
    +------------+  +------------+  |                       |
    |  u_slice2  |  |  u_slice3  |  |                       |
    |    (R0)    |  |    (MY)    |  |                       |
    +------------+--+------------+--+-----------------------+

Outline estimates
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - slice
     - 26,000 cells at about 0.13 um2 each (3,400 um2), plus scan (12%) and
       growth in the flow (15%), plus 6,340 um2 of SRAM, at 52% is about
       21,000 um2, about 155 x 136 um
   * - stitch
     - 2,500 um2 of cells with the same growth plus 5,980 um2 of SRAM at 54%
       is about 17,400 um2, about 60 x 284 um
   * - top
     - about 400 x 312 um: two slices and a 12 um channel across
       (322 um), a 12 um channel and the stitch column (about 72 um), and
       two slices, a channel and a top strip of about 20 um down

Utilization is the area of standard cells, taps and macros (no fill or decap)
over the core area, measured by the project's script on the final routed
database. Scan adds 11 to 13% of cell area and the flow 8 to 24% more, so
outlines sized at 52% and 54% on the synthesized netlist would place at 56 to
61%. The slice and stitch outlines are therefore fixed at RTL freeze from the
first full pass's routed cell area (see RTL freeze below).

Pins and channels
~~~~~~~~~~~~~~~~~

Rent's rule, ``T = t * B^p`` (A Priori System-Level Interconnect Prediction,
part 1, "Rent's rule"), with ``t`` about 3.5 terminals a cell and ``p`` about
0.6 for random logic (Generalizations of the Rent Rule, section 2.1), would
give a free partition of 26,000 cells about 1,560 terminals. The slice needs
221 signal pins: 133 on ``dl_``, 35 on ``cl_``, 34 for configuration and
status, and 19 for clock, reset and scan. It sits in Rent's region II, where
the terminal count is fixed by the interface and the power law over-predicts
(Generalizations of the Rent Rule, section 2.2), so the pin count is taken
from the port list and not from the rule. At one pin every four M5 tracks
(0.192 um) the 221 pins need 42 um of the slice's 155 um north edge, which
leaves the pins room to spread over the middle of the edge, above the logic
that reads them, with the clock pin at the centre.

The lower slices' links cross the upper slices on M7. At one wire every
second M7 track (0.128 um) the 221 wires of a lower slice need 28 um of the
upper slice's width, below the M8 and M9 power straps. The 12 um channel
between the pairs holds the drops from M7 to the lower slices' M5 pins and the
repeaters, at most one for each of the 442 link signals of the two lower
slices, about 60 um2 against 1,860 um2 of channel under each pair. Donath's
estimate puts the average net of a Rent exponent of 0.6 at a few cell pitches
even at 26,000 cells (A Priori System-Level Interconnect Prediction, part 1,
"A priori wire length prediction"), so the slice's routing is set by the
128-bit list paths between the banks and the merge units rather than by its
random logic. The banks are placed around the sweep logic for that reason.

Macro placement
~~~~~~~~~~~~~~~

Inside a partition every SRAM is placed flush with the core edge, with its
pins (all on one side, on M4) facing the logic that uses them and never
another macro without a channel. Only ``R0`` and ``MY`` are used, which keep
the pins on a horizontal layer. The slice's signal pins are all on its north
edge on M5, with the clock pin at the centre so that the mirrored copies keep
it in place.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and carry their grid up to M6, with power pins on
M6. The top routes signals up to M7 and carries power on M8 and M9, joined to
the partitions' M6 pins through M7. Static IR drop is shared 2.0% at the top
and 1.0% in each partition, 3% in all, with SRAM estimates of 2.5 mW (256x128),
1.2 mW (256x32, 256x34) and 1.0 mW (128x64). The top's M7 straps stand every
10.8 um, and its M8 and M9 straps, which carry no signals, every 10.8 um too,
so that a strap of each rail lies within 5.4 um of any point. The sign-off drop
solver feeds a hardened partition's current in at the middle of its supply
pins, and with M8 and M9 at 21.6 um the VSS straps stood 10.8 um either side of
the west slices' centres, which gave the top 1.97% of its 2.0% (run F2). The
top's M7 straps drop to the partitions' M6 pins at every crossing, and each
partition's own drop is computed with its supply fed only at those contact
points, so that the drop along its M6 is counted at its level. The partitions'
M5 straps stand every 2.7 um, so that each memory's M4 rails meet three straps
of each net or more and no row's rails end more than 2.7 um from a strap: at a
pitch of 5.4 um a single strap carried each small memory's current (run IR1).

The ``clk`` tree of the top runs from the west edge along the top strip to the
five partition clock pins and the top's registers, and balances the
partitions' insertion delay from their views. The lower slices' clock pins
had one buffer each after the tree, since the tree left the dispatch's link
registers clocked 22 ps after those slices' registers (run F2), which the
``dl_`` budget counts to the top. The links' own repeaters (below) leave that
budget more than 300 ps, and the buffers are gone. ``pclk`` has its own small
tree near the west edge.

Top-level repeaters and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout sets the repeaters of the ``dl_`` links itself, clocks the
stream ingress registers ahead of the rest of the tree, orders the scan
chains by clock leaf once the tree stands, and takes back hold padding on
the routed database. The scripts are in ``flow/ofi_top/``:
``link_repeaters.tcl`` runs before design repair, ``ingress_clock.tcl`` and
``scan_leaves.tcl`` after the clock tree, ``groute_ports.tcl`` before the
repair on global routes, and ``hold_recovery.tcl`` is the stage ``make
recover-ofi_top`` between detailed routing and the final outputs.

Each ``dl_`` bit (128 data, 2 kind and 1 last) leaves one register in
``u_dispatch`` through the inverter that synthesis put behind its QN, and
reaches the same pin of all four slices. ``dl_valid[k]`` reaches
``u_slice<k>`` alone. The pins lie on the slices' north edge, 24.34 to
91.70 um from the slice's west side, so a bit has a west column at 25.4 to
92.8 um (``u_slice0`` over ``u_slice2``) and an east column at 239.6 to
307.0 um (the mirrored ``u_slice1`` over ``u_slice3``), symmetric about the
channel's middle at 166.19 um. An upper pin sits at the strip's lower edge
(288.61 um), and the lower pin of the same column 149.7 um further south,
across the upper slice, which only M7 crosses. The figures used:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - M7 resistance and capacitance
     - 12.53 ohm/um, 0.147 fF/um
     - the platform's ``setRC.tcl`` (the technology LEF gives M7 a pitch of
       0.064 um and a width of 0.032 um, and no resistance or capacitance)
   * - M5
     - 19.30 ohm/um, 0.172 fF/um
     - the same
   * - M4
     - 20.31 ohm/um, 0.189 fF/um
     - the same
   * - wires on a placement
     - 32.32 ohm/um, 0.173 fF/um on every layer
     - ``set_wire_rc -signal`` of the same file, which
       ``flow/common/set_rc.tcl`` reads
   * - slice ``dl_`` pin
     - 0.683 fF, 320 ps maximum transition
     - ``build/ofi_slice/views/ofi_slice_slow.lib``
   * - drop buffer BUFx8_ASAP7_75t_R
     - 0.80 fF in, 53.6 ps and a 51 ps edge into 23 fF
     - the kit's INVBUF RVT SS Liberty, 20 ps input edge
   * - trunk inverter INVx8_ASAP7_75t_R
     - 4.27 fF in, 47.9 ps and an 87 ps edge into 46 fF
     - the same
   * - trunk buffer BUFx12f_ASAP7_75t_R
     - 2.18 fF in, 50.3 ps into 46 fF
     - the same
   * - data delay each link may take
     - ``dl_data`` 444 ps, ``dl_kind`` 301 ps, ``dl_valid`` 315 ps,
       ``dl_last`` 618 ps
     - the bounds of ``flow/ofi_top/flow.sdc`` (625, 540, 530, 605 ps) less
       the setup time that the slice's view puts on the pin, worst bit at
       SS on a placement

A drop carries 149.7 um of M7 and two pins, 23.4 fF and 1.88 kohm, whose own
Elmore delay is 22 ps (66 ps on the placement's wires, 27.3 fF and
4.84 kohm). No repeater can stand over a slice, and the wire alone costs
only 21 ps of any budget, so one drop buffer stands in the strip's lowest
row above each column and drives both pins. A BUFx8 drives the drop in
54 ps with a 51 ps edge. Spacing repeaters for least delay on M7 (27 um for
a BUFx8) would buy time that no link needs. The sizes were chosen on the
placement's wires, 2.6 times as resistive as M7, so that the repair at
placement and at the tree finds the links met. With a trunk buffer at the
middle, trunk and drop buffers of BUFx6f and BUFx4, BUFx8 and BUFx6f, and
BUFx12f and BUFx8 left the lower ``dl_kind`` links 28 ps short, 4 ps short
and 5 ps over their bound there.

The trunk runs in the strip from the register's inverter to both column
tops, on M4 or M6. From the middle, the outer bits' two branches of 141 um
come to 55 fF on M4 with the two drops, which an INVx8 drives in about
55 ps. The wire's own edge, 2.2 x 0.5 rcL^2 on the placement's wires, stays
under half the 320 ps limit for branches up to 161 um. The register's
inverter is therefore made an INVx8 and drives the trunk where neither
branch from it is longer than 150 um (``LINK_BRANCH``), and a BUFx12f stands
at the middle otherwise, 28 bits in the layouts below. An INVx8 driving a
227 um branch had left a drop's input at a 359 ps edge at SS in sign-off,
which set the limit. The trunk and drop nets and their drivers are
``dont_touch``. The cells are named as the flow names its own long-wire
repeaters (``wire``), so that ``scripts/added_cells.py`` counts them with
design repair.

A link now takes two drop buffers, one for ``dl_valid``, and in 28 bits a
trunk buffer: 294 cells, with 131 inverters resized in place. With the 11
buffers that repair still put between registers and their inverters, the
trees hold 305 cells against 1,458 before, and 643 against 2,243 summed
over the slices they serve, as ``scripts/added_cells.py`` reports them. On
the extracted layout the links keep at least 173 ps (``dl_data``), 124 ps
(``dl_kind``), 117 ps (``dl_valid``) and 337 ps (``dl_last``) to their
bounds at SS. Sign-off reads them with at least 390 ps of setup slack and
65 ps of hold slack through the slices' views. In ``make check-budgets`` the
outside's share of ``dl_data`` fell from 486 to 549 ps to 327 to 354 ps
against the frozen 685 ps, and its earliest arrival at FF is 28.8 to
62.8 ps against the 10 ps ``-min`` budget.

The lower slices' clock pins no longer take a delay buffer
(``PARTITION_CLOCK_DELAY``). It made up for the link registers being clocked
after those slices, which the links no longer need, and it clocked the
slices' registers later than the top's, which flat timing reads at the
``m_flow_`` outputs against a slice register: their hold at FF was -3.0 ps
with the buffers and is +14.8 ps without. ``make check-flat`` and ``make
check-budgets`` pass on the final layout (every one of the 1,104 port sides,
worst +13.5 ps), where the release flow's layout failed two sides of
``cl_data``.

The stream inputs have ``-min 0`` against the register nearest the mean
clock arrival. For a port, hold is read from that register's early arrival
to the capturing register's late one, and no common clock path is taken
back, so the derates on about 230 ps of tree at FF fall on the path whole.
In the release layout ``u_dispatch.dl_data[59]`` was clocked 41.3 ps after
the reference register's early arrival (sign-off, FF). With 8 ps of
uncertainty and 6 ps of hold time, an input that reaches its register
through one input buffer, about 13 ps at FF, fell some 40 ps short of the
20 ps margin, and the repair put 385 hold buffers behind the stream ports
(515 served the dispatch's registers in all). The flow's own timer also
read the ports from another register: the clock tree stage chose it on
estimated wires and wrote it into the constraints of every later stage,
while sign-off chooses it again on the extracted layout. Read again after
routing, the same ports moved by up to 36 ps in one layout, so the layout
padded inputs or outputs that sign-off did not need, or left some that it
did.

Three changes remove the cause. ``ingress_clock.tcl`` gives the ingress
registers leaves of their own two buffers higher in the tree
(``INGRESS_CLOCK_LEVELS``), in groups of at most 32 along x. A register
counts as ingress where a stream input reaches it through at most one gate
besides buffers and inverters (``INGRESS_DEPTH``), and only if every slice
pin that it drives is a data link (``INGRESS_LINK_PINS``), since an earlier
launch broke the 25 ps ``-min`` budgets of ``dl_kind`` and ``dl_valid``.
That takes the 128 ``dl_data`` registers, the ``pin_`` registers and
``seed_drop``, 142 in all on five leaves, and ``dl_data[59]`` is now
clocked 10.1 ps after the reference. ``groute_ports.tcl`` reads the
constraints again on a first global route, so that the repair there chooses
the reference register on routed wires. The recovery stage extracts the
routed layout, reads the constraints once more, and takes out each hold
buffer whose removal keeps the hold slack through it at the layout's
margin at both corners, counting what earlier removals took from the same
endpoints. It adds nothing. It keeps a buffer where the setup slack through
its driver is under 150 ps, since a hold buffer can stand in front of a long
wire whose load then falls on the driver (an input gate went from 38 to
98 ps so), takes out one buffer a driver, keeps one buffer between every
port and the logic, and keeps those on paths from or to a partition, whose
frozen ``-min`` budgets ask more than the margin. The changed nets are
routed again and the rows filled again.

The scan chains were stitched by location before the tree existed. In the
release layout 415 of the top segments' 1,681 links joined registers on
different leaves, and those links took 237 of the 297 hold buffers on scan
links. ``scan_leaves.tcl`` orders each top segment again after the tree,
with the same registers: leaves in the order of a walk down the tree that
takes the later branch first, so that neighbouring leaves share most of
their path and a link between two of them launches from the later one, each
leaf's registers by nearest neighbour, and the last leaf walked back from
the ``scan_out`` port buffer. The partition segments and their order, the
chains' lengths and inversions, the port buffers and the entry of each top
segment stay, and no chain ends on a synchroniser's first stage. In the
final layout 92 links join two leaves (435 before the new order), 25 hold
buffers serve scan links, and 70 repair buffers that served only the old
links were taken out. ``make check-scan`` shifts every chain.

The top's layout after each change, from the routed netlists and DEF (added
cells by ``scripts/added_cells.py`` without taps and end caps, setup at
SS and hold at FF from ``build/flow_runs.txt``, sign-off from its ``slack``
group, and the strip's utilization as its standard-cell area over the
7,663 um2 of rows north of the upper slices, at global route and routed):

.. list-table::
   :header-rows: 1

   * - Layout
     - Added, global route / routed
     - Design, setup, hold repair (routed)
     - Setup / hold at global route, at final (ps)
     - Sign-off setup / hold (ps)
     - Strip utilization
   * - release flow
     - 5,178 / 5,178
     - 1,928, 1,890, 843
     - 19.8 / 20.0, 30.4 / 15.9
     - +35.7 / +13.9
     - 16.5%
   * - links
     - 4,018 / 4,018
     - 1,718, 771, 1,005
     - 88.4 / 20.0, 110.7 / 11.0
     - +120.1 / +13.8
     - 16.3%
   * - links, stream hold
     - 4,096 / 3,827
     - 1,752, 892, 647
     - 81.9 / 20.0, 99.8 / 15.5
     - +106.2 / +15.9
     - 16.3%, 16.0%
   * - links, stream hold, scan by leaf
     - 3,361 / 3,263
     - 1,713, 755, 267
     - 50.8 / 20.0, 79.1 / 15.0
     - +71.6 / +13.5
     - 15.7%, 15.6%

Every row from the second on is without the lower slices' clock delay.
Hold buffers behind the stream ports fell from 385 to 140, and sign-off's
worst stream-input hold at FF rose from 16.2 to 21.3 ps. The clock tree
differs from layout to layout, so the figures of each row move by some
hundred cells and a few tens of ps of setup from one small change to the
next, mostly through the hold repair on global routes. Sign-off's worst
setup path in the last row runs from ``s_seed_tvalid`` into the dispatch
(in the release flow, ``u_core_stats``'s 28-level counter), and its worst
hold path from ``apb_pwdata`` into the APB registers, as in the release
flow.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each corner in a session of its own, and a port's delays
count from the register whose clock arrival lies nearest that corner's
mean. The flow's repairs load both corners at once, where another register
can win, and with it the credit for the clock path that it shares with each
path's own register. Run R1's slice met the flow's hold margin of 15 ps at
FF, yet sign-off read +2.3 ps on ``dl_data[24]`` into the edge-cost SRAM's
write data. A session with the fast corner alone read the same path at
+5.3 ps: 0.7 ps of the difference came from the reference register, and the
rest from the cells' delays on the extracted wires in the two timers.

Every level therefore ends its recovery stage with a hold ECO
(``flow/common/hold_eco.tcl``). It lists the ends under a target with the
fast corner alone, reads their setup with the slow corner alone, and puts
``BUFx2`` cells in front of each end with both corners loaded. Each cell is
judged by the hold that it adds at FF and the setup that it takes at SS,
which the choice of reference does not change, and it is taken out again
where the end's setup would fall under the recovery stage's guard band.
The moved nets are routed again, and the ends are read once more.

.. list-table::
   :header-rows: 1

   * - Target
     - Derivation
     - Value
   * - level alone, fast corner
     - release bar 5 ps, 4 ps for the largest difference by which the flow
       read an end under 20 ps above sign-off on release 1.2's layouts
       (3.6 ps at the top, run H1), 2 ps for the new cells' wires
     - 11 ps
   * - top in flat timing, fast corner
     - release bar 5 ps and 2 ps for the wires; flat timing runs in the
       layout's own timer on the same extraction as the ECO
     - 7 ps

Run H1 read every end of release 1.2's layouts with the fast corner alone, in
the ECO's own session, and joined them with sign-off's FF hold in functional
mode (``make hold-allowance``). The flow read most ends slightly above
sign-off, and the difference grows with the end's slack, so the allowance is
taken from the ends near the target:

.. list-table::
   :header-rows: 1

   * - Level
     - Ends
     - Median
     - 99th percentile under 30 ps
     - Largest under 20 ps
     - Largest under 30 ps
   * - slice
     - 10,126
     - +0.5 ps
     - +2.0 ps
     - +3.1 ps
     - +3.8 ps
   * - stitch
     - 8,044
     - +0.6 ps
     - +2.1 ps
     - +3.1 ps
     - +4.4 ps
   * - top
     - 4,316
     - +0.4 ps
     - +2.8 ps
     - +3.6 ps
     - +5.5 ps

Every end that differed by more than 3.6 ps read 20 ps or more in both
timers, so an end that the ECO leaves at 11 ps keeps the release bar with
the wires' 2 ps to spare.

At the top the ECO also runs flat timing at FF, with the partitions' routed
netlists and parasitics linked in as the project's flat check does, and
takes the top's own ends under 7 ps with the rest. Flat timing counts a
port from the register nearest the mean of every level's registers, and
at FF the partitions' registers arrive earlier than the top's, so the
top's stream inputs read less hold there than in the top's own sign-off
(+4.1 against +19.0 ps on ``s_edge_tdata[121]`` in run R2).

The top repaired hold with a margin of 20 ps, since it had lost 5.7 and
10.0 ps of fast-corner hold from global routing to the extracted layout.
The ECO now mends that loss on the extracted layout, so the top repairs
with the partitions' 10 ps, and its hold recovery keeps 10 ps. On run R3's
layout that took the top's hold buffers from 601 to 479, and the ECO found
no end under either target. Bounds on the slices' ``cfg_`` and ``cl_`` links
in the top's layout were tried and left out: they took the hold buffers on
partition paths from 46 to between 484 and 976 in four layouts. In those
layouts the top's registers were clocked some 60 ps after the slices' at
FF, so links that the repair made faster needed hold padding (run R3).

The top's recovery stage instead mends those links after routing, ahead of
the hold ECO. It runs the budget check's flat timing at SS on the routed
top, lists every partition port whose ``-max`` outside delay is over its
frozen budget or within 5 ps of it, bounds only those in a session on the
routed database, each so that it misses its bound by what it lacks against
5 ps of outside slack, repairs setup, and routes the nets of the new and
resized cells again, with every other cell held in place. On the layout of
revision 12c3b3c it found ``u_slice3/rst_n`` 4.6 ps and
``u_slice3/cl_data[0]`` 2.9 ps over and two more ports within 5 ps; after it
the budget check met all 1,104 sides (worst +22.1 ps outside).

On release 1.2's layouts every ``-min`` side of the slices' ``cfg_`` and
``cl_`` ports and of every ``rst_n`` kept at least 22.1 ps outside
(``u_slice1/cl_last``) and 37.9 ps inside (``u_slice2/cfg_fit_thresh[10]``)
at FF in both modes (``make budget-margins``, run H1). On this release's top
the ``-min`` outside sides of some ``cl_last`` and ``cl_data`` ports fell
1.4 to 19.6 ps short in every trial (run SC1). The same flat timing therefore
runs at SS and FF and also lists the ports whose ``-min`` outside delay is
under its budget or within 5 ps of it. The hold ECO takes the top's ends of
their hold paths and gives each what its link lacks. The budget ECO also
bounds the top's own outputs that the same flat timing at SS reads under
5 ps of setup: in func mode the chains' last registers, on the egress at the
strip's east end, reach ``scan_out`` on the west edge with a late clock
(run SC1). ``make check-budgets`` judges every side at both corners.

Spare cells
~~~~~~~~~~~

Release 1.3 is the block's tape-out revision. A later functional change is
made on the metal layers alone, so every level carries spare cells in its
base layers, in small clusters spread over its logic. A cluster holds a fixed
mix of gates, scan flip-flops and one clock gate, with three tie cells of its
own. The clusters are inserted by ``flow/common/spares.tcl`` after detailed
placement, from the settings that ``scripts/spare_plan.py`` writes into
``flow/<level>/spares.tcl`` (``make spare-plan``), and legalized with the
other cells.

Mix
^^^

The mix follows the cells that synthesis uses in each level. Every
synthesized family is counted to the spare kind that can stand for it, and
16 gates are shared out in proportion, largest remainder first. Every kind
then gets one at least, which makes 21 gates a cluster in the slice and at
the top and 23 in the stitch. ASAP7 has no multiplexer cell, and
synthesis builds its multiplexers of AND-OR gates (AO22, AO32 and wider),
which is why the AND-OR kind is the largest. An ``AO22x2`` with an inverter
on the select is the spare multiplexer. Full and half adders and majority
gates are left out, since a changed adder is rebuilt from the kinds below.
The flip-flops of a cluster follow the level's ratio of registers to gates,
and every cluster has one clock gate. All spares are RVT, the flavour of the
design's registers and of most of its logic. Each kind takes the drive, x1
to x2, with the longest reach below, which is x2 for every gate kind.

.. list-table:: Spare kinds and the share of synthesized gates that each stands for (release 1.2's synthesis)
   :header-rows: 1

   * - Kind
     - Cell
     - Stands for
     - Slice
     - Stitch
     - Top
   * - inverter
     - ``INVx2``
     - INV
     - 30.5%
     - 48.9%
     - 40.9%
   * - buffer
     - ``BUFx2``
     - BUF
     - 0.0%
     - 0.1%
     - 0.2%
   * - NAND
     - ``NAND2x2``
     - NAND2 to NAND5
     - 0.9%
     - 0.5%
     - 1.2%
   * - NOR
     - ``NOR2x2``
     - NOR2 to NOR5
     - 1.4%
     - 1.5%
     - 1.4%
   * - AND
     - ``AND2x2``
     - AND2 to AND5
     - 4.6%
     - 3.2%
     - 7.9%
   * - OR
     - ``OR2x2``
     - OR2 to OR5
     - 6.5%
     - 4.2%
     - 2.8%
   * - AND-OR, small
     - ``AO21x2``
     - AO21, AOI21, AO211, AOI211
     - 3.1%
     - 2.5%
     - 5.8%
   * - OR-AND, small
     - ``OA21x2``
     - OA21, OAI21, OA211, OAI211
     - 2.9%
     - 1.6%
     - 2.3%
   * - AND-OR
     - ``AO22x2``
     - AO22, AOI22, AO32, AO33, AO221, AOI221, AO222, AO331, AO332
     - 36.5%
     - 35.2%
     - 33.5%
   * - OR-AND
     - ``OA22x2``
     - OA22, OAI22, OA33, OA221, OA222, OA331, OA332
     - 11.0%
     - 1.3%
     - 3.3%
   * - XOR
     - ``XOR2x2``
     - XOR2, XNOR2
     - 2.5%
     - 0.9%
     - 0.8%

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Level
     - INV
     - BUF
     - NAND
     - NOR
     - AND
     - OR
     - AO21
     - OA21
     - AO22
     - OA22
     - XOR
     - ``SDFHx1``
     - ``ICGx2``
     - Spares
     - Ties
   * - slice
     - 5
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 6
     - 2
     - 1
     - 3
     - 1
     - 25
     - 3
   * - stitch
     - 8
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 6
     - 1
     - 1
     - 7
     - 1
     - 31
     - 3
   * - top
     - 7
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 5
     - 1
     - 1
     - 6
     - 1
     - 28
     - 3

The ECO of release 1.1 added 97 cells at the top, the cones of
``IRQ_STATUS``: 46 ``INVx1``, 13 ``AND2x2``, 8 ``AO221x1``, 7 ``AO32x1``,
6 ``AND3x1``, 5 ``NOR2x1``, 5 ``AND4x1``, 3 ``AO222x2``, 2 ``AO332x1``,
one ``OR4x1`` and one ``OR2x2`` (its cone list, rebuilt from revision
1980933). A change of the APB registers of that size must be possible on
metal alone, so the clusters of the APB registers hold these 97 cells as
well, of the same cells, dealt out between them. They are named by their
cell (``invx1``, ``ao221x1``) apart from the base kinds.

Count
^^^^^

Each level carries at least 1% of its own cells as spares, with a tenth
more for the cells that this release's repairs add: at least 379 in the
slice, 158 in the stitch and 101 at the top (1.1% of release 1.2's 34,429,
14,286 and 9,115 cells), and at the top the 97 cells above on top of those.
Where the clusters that the reach asks for hold too few spares, the stage
adds clusters at the registers farthest from any. The count sets the number
of clusters in the slice (16) and the stitch (6), and the reach sets it at
the top (3).

Reach
^^^^^

A spare is connected by a wire from the logic that it joins and a wire back,
so a change adds the spare itself and about twice the distance between a
register and its nearest cluster as wire, driven by the spare. The cost is
read from the kit's SS tables at 20 ps of input slew (the worst arc), into
the wire and one input pin of 0.6 fF, with the signal wire estimate of
32.3 ohm/um and 0.173 fF/um and the wire's own delay of
``0.0028 * (2d)^2`` ps. The change has to fit the cycle on the paths that it
touches. The spare and its wire may therefore take the setup slack that nine
register-to-register ends in ten of the region keep in func mode at SS in
release 1.2's sign-off, less the release's 20 ps. Paths from and to the
ports are left out, since a port keeps its frozen budget and a metal change
on it is held to that budget by sign-off's frozen check. Memory pins take no
spare. Each kind's reach is the farthest distance at which it fits that
budget, and a region's spacing is the shortest reach of the kinds that every
cluster holds, four fifths of it where changes are most likely (the fit, the
sweep with its merge units, the stitch's packing and the APB registers).

.. list-table:: Reach of the spares
   :header-rows: 1

   * - Level
     - Region
     - Slack of 90% of ends (runs R4, R5)
     - Budget
     - Reach, shortest (XOR) to longest (INV)
     - Spacing
   * - slice
     - fit
     - 161.8 ps
     - 141.8 ps
     - 52 to 69 um
     - 41 um
   * - slice
     - sweep and merge
     - 186.7 ps
     - 166.7 ps
     - 62 to 78 um
     - 49 um
   * - slice
     - rest
     - 153.8 ps
     - 133.8 ps
     - 48 to 65 um
     - 48 um
   * - stitch
     - packing
     - 275.5 ps
     - 255.5 ps
     - 93 to 106 um
     - 74 um
   * - stitch
     - rest
     - 293.4 ps
     - 273.4 ps
     - 99 to 111 um
     - 99 um
   * - top
     - APB registers (``pclk``)
     - 921.3 ps
     - 901.3 ps
     - 230 to 236 um
     - 184 um
   * - top
     - rest
     - 370.1 ps
     - 350.1 ps
     - 120 to 131 um
     - 120 um

The cells of release 1.1's ECO reach 193 um (``AO332x1``) to 233 um
(``AND2x2``) from the APB registers. A change on a path whose slack is below
the region's figure needs a spare nearer than the reach, or it is a change of
the base layers.

Placement
^^^^^^^^^

The registers of each region are found by name (``u_lanes.*`` for the fit,
``u_sweep.*`` for the sweep and merge, ``u_pack.*``, ``u_apb_regs.*``; the
rest of the level's registers form one more region). Each region is covered
by putting a cluster at the register farthest from every cluster so far,
until the farthest is within the spacing less 2 um for legalization. The
clusters are then moved to the middle of the registers nearest each, and any
cluster that the others make needless is dropped, as long as every register
stays within the spacing. A cluster keeps 2.5 um from every memory (whose
halo is 2.16 um) and, at the top, 7 um from every partition, so that no
cluster stands in a 12 um channel, where the ``dl_`` repeaters are. A
register that no allowed site brings within the spacing is left out of the
cover and listed. At the top these are 26 registers of the collection's
link from ``u_slice3``, which stand in the channel between the slice pairs,
up to 192 um from the nearest cluster (run SC1). The clusters are
inserted after detailed placement, so that they are placed among the
registers as they stand, and the detailed placer then legalizes them with
their neighbours.

Ties, clocks and protection
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every input of a spare is tied low by a ``TIELOx1`` of its own cluster, one
for the gates and one for the flip-flops and the clock gate, so that a metal
change cuts a single connection and no tie net crosses the level. A
``TIEHIx1`` with its output open stands in each cluster for a change that
needs a constant one, an AND-OR gate used as an OR among them. With their
inputs low the spare gates do not switch.

The spare flip-flops are taken off the clock while the tree is built, so
that the tree, and with it a partition's insertion delay in its timing
views, is that of the design's own registers. After the tree each is joined
to the nearest leaf net of its region's clock (``pclk`` for the APB
registers, ``clk`` elsewhere), so that a flip-flop used later is clocked as
the registers beside it. They are clocked in every cycle. Their ``D``,
``SE`` and ``SI`` are tied low, so they hold 0 and stay out of the scan
chains. A change that uses one joins it to the chain of the registers beside
it by metal, or lists it as unscanned. The spare clock gate has its clock,
enable and test enable tied low. A change that builds a gated group uses the
gate and the flip-flops of one cluster, with the gate's clock on the leaf
that those flip-flops were on and its test enable on ``scan_en``.

Spares are named ``spare_<region>_c<NN>_<kind>_<N>``, with their tie nets
``spare_<region>_c<NN>_low_<N>``. The gates and the ties are dont_touch from
insertion, and the flip-flops from the end of the clock tree stage. Repair,
recovery, the hold ECO and the budget ECO leave dont_touch cells alone, and
the hold ECO also skips every end of a spare. Fill only takes free sites.

Report
^^^^^^

``scripts/spare_report.py`` reads each routed level and fails when it holds
fewer spares than the plan or than 1% of its other cells, when a cluster
lacks a cell of its set, when a spare is SLVT or of another cell than the
plan's, when an input is not on its cluster's ties or an output drives a
net, when a register lies beyond its region's spacing from a kind that every
cluster holds or beyond the reach of an ECO kind, or when a synthesized gate
lies beyond the shortest reach of its nearest cluster's region. Registers
and gates in a keep-out beyond reach are listed, not failed. After a metal
change, ``--used`` names the spares that it took, whose pins are then not
held to the ties. ``make checks`` runs it on every level.

Cost
^^^^

The spares' leakage is taken from the kit's Liberty tables, averaged over
the input states of each cell. The spare flip-flops' clock power is part of
each level's power in sign-off (release run).

.. list-table:: Spares and their cost, run SC1
   :header-rows: 1

   * - Level
     - Clusters
     - Spares and ties
     - Area
     - Utilization, release 1.2 (Q1) and with spares
     - Leakage of the spares, TT and SS
   * - slice
     - 16
     - 400 and 48
     - 61.8 um2
     - 52.9% and 53.3%
     - 0.04 and 0.51 uW
   * - stitch
     - 6
     - 186 and 18
     - 32.1 um2
     - 52.3% and 52.4%
     - 0.02 and 0.24 uW
   * - top
     - 3
     - 181 and 9
     - 22.0 um2
     - 85.1% and 85.2% (macros and partitions counted)
     - 0.01 and 0.17 uW

RTL freeze
----------

The RTL is frozen with the revision of run F2, which rebuilt every level from
a clean checkout and signed each off. After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
port budgets above, the outlines and the pin order below are frozen with it.

North pins of the top, in the DMA's order from the west corner, each on M5 at
the north edge and each bus from its lowest bit:

.. list-table::
   :header-rows: 1

   * - Stream
     - Pins
     - From west (um)
   * - ``s_edge_``: ``tdata[127:0]``, ``tvalid``, ``tready``, ``tlast``,
       ``tuser[4:0]``
     - 136
     - 8.124 to 162.588
   * - ``s_seed_``: ``tdata[63:0]``, ``tvalid``, ``tready``, ``tlast``,
       ``tuser``
     - 68
     - 182.940 to 252.060
   * - ``m_flow_``: ``tdata[127:0]``, ``tvalid``, ``tready``, ``tlast``,
       ``tuser``
     - 132
     - 345.516 to 402.444

APB, the clocks, the resets, ``irq`` and scan stand on the west edge from
288.0 to 308.1 um up, beside the top strip.

Outlines, from the first full pass's routed area of cells, taps and memories
(11,056 um2 in the slice and 8,663 um2 in the stitch, as sign-off measured
them in run S2), sized for 52% and 54%:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Utilization, planned / run F2
   * - ``ofi_slice``
     - 156.924 x 135.54
     - 159.084 x 137.7
     - 21,905.9
     - 51.98% / 51.83%
   * - ``ofi_stitch``
     - 59.994 x 267.3
     - 62.154 x 269.46
     - 16,748.0
     - 54.02% / 53.90%
   * - ``ofi_top``
     - 404.352 x 307.53
     - 406.512 x 309.69
     - 125,892.7
     - not a target / 85.20%

The top's die is 1.31 times as wide as it is tall. The slices stand 12.000 um
apart both ways and 11.976 um from the stitch, with the lower left corners of
``u_slice0`` to ``u_slice3`` at (1.104, 150.91), (172.188, 150.91),
(1.104, 1.21) and (172.188, 1.21) um and ``u_stitch`` at (343.248, 19.15) um.

Cell counts
-----------

The first plan gave one count for each level and none for its units: 26,000
cells for the slice, 19,000 for the stitch and 9,000 for the top's own logic,
about 132,000 for the block. The first synthesis at full size (run T1)
counted every unit with its boundaries kept. One fit lane gives 28,511 cells a
slice and two give 40,528, so ``FIT_LANES`` is 1, the count nearest the
planned 26,000. The frozen RTL, as run F2 synthesized it, lies within 65 cells
of T1 at every level. The planned sizes are corrected to the measured counts,
rounded to 100 cells. Nothing was added to the design or taken out of it to
meet the first figures.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - First synthesis (T1)
     - Frozen RTL (F2)
     - Corrected plan
   * - slice, one lane
     - 26,000
     - 28,511
     - 28,492
     - 28,500
   * - slice, two lanes
     -
     - 40,528
     - 40,502
     -
   * - stitch
     - 19,000
     - 14,879
     - 14,944
     - 14,900
   * - top, own cells
     - 9,000
     - 6,073
     - 6,117
     - 6,100
   * - block, one lane
     - about 132,000
     - 134,996
     - 135,029
     - about 135,000

The block's sum at T1 is 4 x 28,511 + 14,879 + 6,073 = 134,996, 3,000 cells
over the first plan. It was given as 128,996 before, a slip of 6,000 in the
sum. The flat synthesis that layout starts from is free of the units'
boundaries and counts fewer cells, 27,221 a slice, 14,756 for the stitch and
5,741 for the top in run F2's sign-off. The counts by unit:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - T1
     - Frozen RTL (F2)
     - What sets its size
   * - slice
     - ``ofi_lanes``, one fit lane
     - 12,689
     - 12,763
     - the solve's multipliers of 30 by 41 and 21 by 21 bits, used in turn
       over the eight cycles of a node (5,357), the twelve weighted sums with
       their seven small products (3,365), and the divider for u and v with
       67 bits of state each (1,875)
   * -
     - ``ofi_sweep``
     - 12,050
     - 11,935
     - two 16-into-8 merges, each comparing every entry of one list with
       every entry of the other (3,454 and 3,477), and the loop and list
       registers (4,711)
   * -
     - ``ofi_drain``, ``ofi_seed_intake``, ``ofi_load``, own logic
     - 1,381, 1,107, 571, 713
     - 1,385, 1,118, 578, 713
     - the result ring, the seed merge and the memories' write ports with
       the credits
   * - stitch
     - ``ofi_stitch_rows``
     - 6,384
     - 6,383
     - two node rows of 32 nodes held in 2,048 registers for the upsampling
   * -
     - ``ofi_stitch_overlap``
     - 2,367
     - 2,366
     - the addresses and held words of the five overlap memories
   * -
     - ``ofi_stitch_upsample``
     - 2,241
     - 2,268
     - the averages of two and four nodes, by adds and shifts
   * -
     - ``ofi_stitch_blend``
     - 2,115
     - 2,151
     - two blends in quarter weights, each adding the earlier and the later
       value in four parts (439 and 426), and their stage registers
   * -
     - ``ofi_stitch_pack``, ``ofi_stitch_input``, own logic
     - 1,319, 440, 13
     - 1,324, 441, 11
     - packing four pixels a beat, and the input skid
   * - top
     - ``ofi_collect``
     - 2,030
     - 2,029
     - a two-entry skid and a two-entry tile place queue for each slice, and
       the skid to the stitch
   * -
     - ``ofi_dispatch``
     - 1,399
     - 1,417
     - ingress register, credits, tile places and stream recovery
   * -
     - egress skid
     - 790
     - 794
     - two entries of 130 bits
   * -
     - ``ofi_core_stats``, ``ofi_apb_regs``
     - 622, 416
     - 623, 415
     - four 32-bit counters and the register map
   * -
     - ``ofi_cfg_cross``, ``ofi_read_cross``, ``ofi_event_cross``, own logic
     - 364, 355, 57, 40
     - 365, 377, 56, 41
     - the level handshakes between ``clk`` and ``pclk``

The slice is 2,500 cells (10%) over its first plan. That plan had no split by
unit, so the overrun cannot be charged to one unit against an estimate of its
own. The fit lane and the sweep hold 87% of the slice. The fit solves
the weighted affine model exactly in integers (interface specification,
Fit), with a determinant below 2^53 and numerators below 2^64, so its
multipliers and divider are wide. Each merge removes duplicates and ranks the
entries of both lists in one pass, with 64 compares of 16 bits and 64 index
matches. The slice's cells take 3,954 um2 at synthesis against the 3,400 um2
of the first outline estimate, because they also average 0.139 um2 a cell
rather than 0.13 um2.

The stitch is 4,100 cells (22%) under its first plan. Its blend and upsampling
need no multipliers, because the blend weights are quarters and the
upsampling averages two or four nodes, so both are adds and shifts. A quarter
of its cells are registers (3,610 of 14,944, against a sixth in the slice),
most of them the two node rows, and its cells average 0.144 um2. The first
plan's 19,000 cells and its 2,500 um2 of stitch cells (`Outline estimates`_)
agree at 0.13 um2 a cell. The stitch synthesized to 2,148 um2, 14% under that
area, and its count falls further because its cells are larger.

The top's own logic is 2,900 cells (33%) under its first plan. No buffer in
it is deeper than two entries. The ingress register drives the slices'
memories directly (design review, R4), and ``tready`` stays low until the
slice that takes a tile can accept it, so the streams need no queue at the
pins. The collection holds at most two results and two tile places for each
slice. Registers are 1,690 of its 6,117 cells.

The corrected sizes move no outline, budget or pin count. The outlines were
frozen from the first full pass's routed area (see `RTL freeze`_), the
budgets from flat timing, and the slice's 221 pins follow from its port list.
At 28,500 cells Rent's rule would give about 1,650 terminals, and the slice
stays in region II (see `Pins and channels`_).

Verification
------------

The reference model (model/) is bit-accurate to the interface specification
and writes the expected data of the top bench (tests/cases/). The top bench
(tb/ofi_tb.sv) is written from the specification, independently of the RTL,
and runs under the sign-off command on RTL and netlists. Its sustained
workload measures the tile interval (``FIGURE tile_cycles``) and gives the
activity for power. The slices and the stitch are tested where they stand, by
the top bench.
