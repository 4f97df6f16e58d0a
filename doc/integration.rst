Ravine-OFI integration notes
============================

Ravine-OFI is delivered as one hard block, ``ofi_top``, for the ASAP7 kit. Its
die is 406.512 x 309.69 um (125,892.7 um2) and holds four copies of the
hardened slice, the hardened stitch and the top's own logic in a strip under
the north edge. The core runs on ``clk`` at 891 MHz and the register interface
on ``pclk`` at 100 MHz. Every signal pin stands on the north or the west edge,
and the supply enters on M9. The behaviour at the ports is defined in the
interface specification, and the derivation of the sizes and budgets in the
implementation plan.

Figures below come from run F4, the release run from a clean checkout,
unless another run is named.

Pins
----

North edge
~~~~~~~~~~

The three streams stand on the north edge in the DMA's order, each on M5 and
each bus from its lowest bit at the west end. The order is frozen with the
RTL (implementation plan, RTL freeze). Positions are pin centres from the
west die edge in run F4's routed layout. Each pin shape is 0.024 um wide and
reaches 0.5 um into the die from its north edge. The LEF holds every pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - From west (um)
   * - ``s_edge_tdata[127:0]``
     - 128
     - 8.124 to 153.468
   * - ``s_edge_tvalid``
     - 1
     - 154.572
   * - ``s_edge_tready``
     - 1
     - 155.724
   * - ``s_edge_tlast``
     - 1
     - 156.876
   * - ``s_edge_tuser[4:0]``
     - 5
     - 158.028 to 162.588
   * - ``s_seed_tdata[63:0]``
     - 64
     - 182.940 to 247.932
   * - ``s_seed_tvalid``
     - 1
     - 248.940
   * - ``s_seed_tready``
     - 1
     - 249.996
   * - ``s_seed_tlast``
     - 1
     - 251.004
   * - ``s_seed_tuser``
     - 1
     - 252.060
   * - ``m_flow_tdata[127:0]``
     - 128
     - 345.516 to 400.716
   * - ``m_flow_tvalid``
     - 1
     - 401.148
   * - ``m_flow_tready``
     - 1
     - 401.580
   * - ``m_flow_tlast``
     - 1
     - 402.012
   * - ``m_flow_tuser``
     - 1
     - 402.444

The pins stand about 1.14 um apart in ``s_edge_``, 1.03 um in ``s_seed_`` and
0.43 um in ``m_flow_``, which sits above the stitch in the east column.

West edge
~~~~~~~~~

APB, the clocks, the resets, ``irq`` and scan stand on the west edge beside
the top strip, from 288.012 to 308.124 um above the south die edge, in the
order below. The layers alternate between M4 and M6 from pin to pin. Each pin
shape reaches 0.5 um into the die, 0.024 um wide on M4 and 0.032 um on M6.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - From south (um)
     - Layer
   * - ``clk``
     - 1
     - 288.012
     - M4
   * - ``rst_n``
     - 1
     - 288.208
     - M6
   * - ``pclk``
     - 1
     - 288.396
     - M4
   * - ``presetn``
     - 1
     - 288.592
     - M6
   * - ``apb_psel``
     - 1
     - 288.780
     - M4
   * - ``apb_penable``
     - 1
     - 288.976
     - M6
   * - ``apb_pwrite``
     - 1
     - 289.164
     - M4
   * - ``apb_paddr[11:0]``
     - 12
     - 289.360 to 291.516
     - even bits M6, odd bits M4
   * - ``apb_pwdata[31:0]``
     - 32
     - 291.664 to 297.708
     - even bits M6, odd bits M4
   * - ``apb_prdata[31:0]``
     - 32
     - 297.872 to 303.900
     - even bits M6, odd bits M4
   * - ``apb_pready``
     - 1
     - 304.080
     - M6
   * - ``apb_pslverr``
     - 1
     - 304.284
     - M4
   * - ``irq``
     - 1
     - 304.464
     - M6
   * - ``scan_en``
     - 1
     - 304.668
     - M4
   * - ``scan_in[8:0]``
     - 9
     - 304.848 to 306.384
     - even bits M6, odd bits M4
   * - ``scan_out[8:0]``
     - 9
     - 306.588 to 308.124
     - even bits M4, odd bits M6

The south and east edges carry no pins.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9. The top's grid
runs from rails on M1 and M2 through M5, M6 and M7 straps to the M8 and M9
straps. Its M7 straps meet the partitions' M6 supply pins at every crossing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Straps, centres (um)
   * - M9
     - north to south, from 1.071 to 308.619 um up
     - 1.6
     - 10.8
     - 38 VSS at x = 5.08 to 404.68, 37 VDD at x = 8.28 to 397.08
   * - M8
     - west to east, across the core
     - 1.6
     - 10.8
     - 29 VSS at y = 5.08 to 307.48, 28 VDD at y = 8.28 to 299.88
   * - M7
     - north to south, across the core
     - 0.544
     - 10.8
     - 38 of each net

The 75 M9 straps are the block's supply pins, each over its whole length. The
SoC's grid connects to every one of them. They stop 1.071 um inside the north
and south die edges, so a SoC strap that continues one of them must reach over
that margin.

The static drop is shared inside the block, 2.0% of the supply for the top's
grid and 1.0% for each partition, 3% in all. The figures of run F4 at SS
(0.63 V):

.. list-table::
   :header-rows: 1

   * - Level
     - Drop
     - Share
     - Fed at
   * - ``ofi_top``
     - 1.22%
     - 2.0%
     - every M9 strap, over its whole length
   * - ``ofi_slice``
     - 0.33%
     - 1.0%
     - the top's contacts on its M6 pins
   * - ``ofi_stitch``
     - 0.44%
     - 1.0%
     - the top's contacts on its M6 pins

The top's sign-off configuration names no feed points, so the sign-off
command held VDD and VSS ideal along every M9 strap. The block's 3% is
therefore spent between its M9 straps and its cells, and none of it is left
for the SoC. The SoC's grid must hold every M9 strap of the block at the
supply. Whatever drop the SoC's grid has up to those straps adds to the
block's own, and must be budgeted by the SoC outside the block's 3%. A feed at
fewer points than the straps' full length was not analysed.

Release 1.0 drew 170.2 mW at SS on the bench's workload (run F4), about 270 mA
at 0.63 V, of which each slice took 34.9 mW and the stitch 28.2 mW. Release
1.2's figures are under `Release 1.2`_. The
memories' share rests on the plan's estimates (see `Known limitations`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Shift
     - Uncertainty
     - Domain
   * - ``clk``
     - 891 MHz (1.122 ns)
     - 100 MHz
     - 34 ps setup, 8 ps hold
     - the slices, the stitch and the top strip
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 34 ps setup, 8 ps hold
     - the APB registers and ``irq``

Both clocks enter on the west edge (see `West edge`_). The constraints derate
cells and wires by 5% early and late, and drive both clock pins from a
``BUFx2_ASAP7_75t_R``. The two domains meet only in the block's own level
handshakes, so the SoC can treat the clocks as unrelated.

The ``clk`` tree runs from its pin along the top strip to the five partition
clock pins and the top's registers, with a ``BUFx2_ASAP7_75t_R`` before each
partition's clock pin. ``pclk`` has a small tree of its own near the west
edge. The insertion delay from each pin to the register clock pins, the
partitions' own trees included, in flat timing of the delivered layouts with
the early and late derates (``make checks`` in run E4):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Latency (ps)
     - Skew (ps)
   * - SS
     - ``clk``
     - 430.0 to 577.6
     - 147.6
   * - SS
     - ``pclk``
     - 110.2 to 135.8
     - 25.6
   * - FF
     - ``clk``
     - 238.5 to 330.4
     - 91.9
   * - FF
     - ``pclk``
     - 60.4 to 75.6
     - 15.2

The figures cover SS and FF only. No clock figure was made at the typical
corner. The metal-only ECOs of releases 1.3.1 and 1.3.2 leave both trees as
release 1.3 built them.

The block's port budgets count from the mean clock arrival at its registers,
not from the clock pin. In the same run the top's ``clk`` registers have a
mean arrival of 532.3 ps at SS and 300.9 ps at FF, and its ``pclk``
registers 122.9 ps and 67.6 ps. The SoC's clock tree must balance the
block's ``clk`` and ``pclk`` pins as sinks with that insertion delay, so that
the SoC's stream and APB registers see the clock when the block's registers
do.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins. Each passes a two-stage
synchroniser in its own domain, so the SoC can drive them from any clock or
from none. The block's constraints bound each pin to its synchroniser's first
stage by one ``clk`` period (1.122 ns) and cut the hold check there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Outputs while the synchronised reset is asserted
   * - ``rst_n``
     - 40 ns
     - ``s_edge_tready``, ``s_seed_tready`` and ``m_flow_tvalid`` low
   * - ``presetn``
     - 50 ns
     - ``apb_pready`` and ``irq`` low

Each minimum length covers the reset's own synchroniser and three cycles of
the other clock (implementation plan, Clocks and resets), so both clocks must
run at their functional rates while either reset is held. The two resets can
be asserted and released in any order. After ``rst_n`` is released the core
takes its configuration from the APB registers before it raises ``tready``,
so ``tready`` also waits for the release of ``presetn``. Each input stream then
discards beats until both stand at a start of frame with equal frame numbers (interface specification, Resets and Stream
recovery). A core reset in mid-packet stops ``m_flow`` without ``tlast``.
While ``scan_en`` is high both synchronisers are forced released, so a reset
pin cannot clear a chain during shift.

Streams and APB
---------------

All three streams are AXI4-Stream on ``clk``. The block registers every stream
input in the top strip, drives ``s_edge_tready`` and ``s_seed_tready`` from
registers and drives ``m_flow_`` from its egress register.

``s_edge_tready`` rises only in the cycle after ``s_edge_tvalid`` is seen
high, so the DMA must raise ``tvalid`` without waiting for ``tready``, as the
protocol requires. Edge beats are taken at most once every four ``clk``
cycles, and the first beat of a tile at least 1,024 cycles after the first
beat of the previous tile. Seed beats can be taken every cycle, never in a
cycle in which ``s_edge_tready`` is high. Tile ``t`` of each stream goes to
slice ``t mod 4``, and ``tready`` stays low for a tile until that slice can
accept it. Every word of an accepted edge beat, and every seed, is written
into its slice's memory at most five ``clk`` edges after the edge at which the
pins accept it, so the block holds no input queue. ``m_flow_tvalid`` stays high until its beat is taken, and the beat
does not change while it waits.

The SoC side of each port must meet the budgets of the top's constraints,
which run F4's sign-off met on the block's side. A ``-max`` figure is the
SoC's share of the cycle, from its register's clock to the block's pin for a
block input and from the block's pin to its register's setup for a block
output. Both count from the mean clock arrival of `Clocks`_. The ``-min``
figure of 0 asks the SoC to hold each block input until that arrival, and
the block holds its outputs until then. The block's inputs were timed from a
``BUFx2_ASAP7_75t_R`` and its outputs into 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``-max`` (ps)
     - ``-min`` (ps)
   * - ``s_edge_tdata``, ``s_edge_tvalid``, ``s_edge_tlast``, ``s_edge_tuser``
     - in
     - ``clk``
     - 450
     - 0
   * - ``s_edge_tready``
     - out
     - ``clk``
     - 450
     - 0
   * - ``s_seed_tdata``, ``s_seed_tvalid``, ``s_seed_tlast``, ``s_seed_tuser``
     - in
     - ``clk``
     - 500
     - 0
   * - ``s_seed_tready``
     - out
     - ``clk``
     - 500
     - 0
   * - ``m_flow_tdata``, ``m_flow_tvalid``, ``m_flow_tlast``, ``m_flow_tuser``
     - out
     - ``clk``
     - 560
     - 0
   * - ``m_flow_tready``
     - in
     - ``clk``
     - 560
     - 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - ``pclk``
     - 4,500
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - ``pclk``
     - 4,500
     - 0

Shift mode keeps these budgets on the same ports at its 10 ns period.

The APB interface follows AMBA 3 with ``apb_paddr[1:0]`` ignored. A read of a
core counter waits at most 30 ``pclk`` cycles for its value, and the register
map is in the interface specification (Registers).

Scan
----

Every register of the block is on one of nine chains, 24,072 in all. Chains 0
to 7 run on ``clk`` from ``scan_in[k]`` through chain k of ``u_slice0`` to
``u_slice3`` and ``u_stitch`` in turn, then through a segment of the top's
own registers, to ``scan_out[k]``. Chain 8 runs on ``pclk`` through the top's
``pclk`` registers alone, so no chain mixes the clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - In the slices, the stitch and the top
     - Inversions
   * - 0
     - ``clk``
     - 2,983
     - 4 x 586, 451, 188
     - 3,335 (odd)
   * - 1
     - ``clk``
     - 2,988
     - 4 x 587, 451, 189
     - 3,108 (even)
   * - 2
     - ``clk``
     - 2,984
     - 4 x 586, 451, 189
     - 3,224 (even)
   * - 3
     - ``clk``
     - 2,989
     - 4 x 587, 452, 189
     - 3,077 (odd)
   * - 4
     - ``clk``
     - 2,987
     - 4 x 587, 451, 188
     - 3,003 (odd)
   * - 5
     - ``clk``
     - 2,984
     - 4 x 586, 451, 189
     - 2,992 (even)
   * - 6
     - ``clk``
     - 2,988
     - 4 x 587, 451, 189
     - 3,068 (even)
   * - 7
     - ``clk``
     - 2,989
     - 4 x 587, 452, 189
     - 3,085 (odd)
   * - 8
     - ``pclk``
     - 180
     - top only
     - 180 (even)

The lengths and inversions are traced from run F4's final netlist. The kit's
scan flop has only an inverted output, so a chain with an odd count gives at
``scan_out`` the complement of the bits shifted in. The project's scan check
shifted through every chain of every level on run F4's layouts.

In shift mode both clocks run at 100 MHz, and ``scan_en`` is 1 while the
chains shift and 0 for a capture. The
longest chain takes 2,989 shift cycles, 29.9 us a load. The scan ports have
5 ns of their 10 ns period outside in shift mode, on ``clk`` for chains 0 to
7 and on ``pclk`` for chain 8. In function ``scan_en`` must be held at 0. The
chains exist in the netlists only. The RTL
ties ``scan_out`` low, so an RTL simulation of the SoC sees 0 there.

Constraints and views
---------------------

``make handoff`` writes the hand-off of one revision into ``build/handoff``.
Each level has a folder with its GDS, netlist, SPEF and both constraint sets,
and its LEF and Liberty at the slow, typical and fast corners. The ``timing``
folder holds the flat timing reports at SS and FF in both modes and the port
budget report. ``MANIFEST`` gives the revision, the notes and a checksum of
every file.

.. list-table::
   :header-rows: 1

   * - Use at the SoC
     - Files
   * - floorplan, routing and the supply
     - ``ofi_top.lef``
   * - timing of the block as one macro
     - ``ofi_top_slow.lib``, ``ofi_top_typical.lib``, ``ofi_top_fast.lib``
   * - the stream of the full chip
     - ``ofi_top.gds``, which holds the partitions' layouts merged in
   * - timing across the block, with its inside
     - ``ofi_top.v`` with the partitions' ``ofi_slice.v`` and
       ``ofi_stitch.v``, and the SPEF of each level
   * - the block's context and port budgets
     - ``ofi_top.func.sdc`` and ``ofi_top.shift.sdc``

The functional mode (``func``) runs ``clk`` at 1.122 ns and ``pclk`` at 10 ns
with ``scan_en`` at 0, and the shift mode (``shift``) runs both at 10 ns with
``scan_en`` timed as an input, so that its switch between shift and capture
settles within the cycle. Both constraint files source the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, which sets the port budgets' reference
pin from the built clock tree, so a tool that reads them needs that file.

The views leave out the following:

* The memories have typical timing views only, which serve every corner with
  a 10% derate. Every figure that rests on them (timing, power and drop) is an
  estimate.
* The top's Liberty is a model of the whole block at its ports. It omits the
  exceptions that end on pins, among them the resets' maximum delay and cut
  hold paths, so it times ``rst_n`` and ``presetn`` as plain inputs. The
  SoC's constraints must treat both as asynchronous.
* The kit has one set of extraction rules, so each level has one SPEF, which
  serves every corner.
* Flat timing covers SS and FF. No flat run was made at the typical corner.
* The extraction saw no SoC wires above the block.

Release 1.1
~~~~~~~~~~~

Release 1.1 differs from release 1.0 only in the APB register IRQ_STATUS at
0x01C, which was added as a functional ECO on the routed top and is now part
of the sources. Its pins, pin shapes, outline, supply grid, partitions and clock tree
are those of release 1.0, so the block's place in the chip's floorplan stays
as it is. The top's GDS, netlist, SPEF, LEF and Liberty are new: ``make
handoff-eco`` writes them into ``build/handoff_eco`` with the release's
partitions, in the same layout as ``make handoff``. The constraints are
unchanged. Figures of release 1.1 come from run E1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F4)
     - Release 1.1 (E1)
   * - setup, func SS
     - +63.6 ps
     - +63.6 ps
   * - hold, func FF
     - +15.4 ps
     - +15.3 ps
   * - setup, shift SS
     - +650.7 ps
     - +645.4 ps
   * - drop
     - 1.22%
     - 1.22%
   * - power, workload at SS
     - 170.2 mW
     - 170.2 mW
   * - cells in the top, taps and fill left out
     - 10,856
     - 10,933

The two slacks that fell are on paths that the ECO left in place
(``apb_pwdata[27]`` into FIT_THRESH, and ``read_select`` into the counter
crossing). Neither path's nets were rerouted and their pins are unchanged,
so the rise of up to 0.5 fF on them is in their extracted wire capacitance,
most likely coupling to new wires beside them. Which wires lie beside them
was not checked.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a full-layer revision that cuts the block's power. Its pins,
pin shapes, pin order, outline, supply grid and port budgets are those of
releases 1.0 and 1.1, and its function at the pins is that of release 1.1.
Every level is laid out again, so every level's GDS, netlist, SPEF, LEF and
Liberty is new, and ``make handoff`` writes them. The constraints are
unchanged.

Every SRAM is clocked through its own clock gate inside its wrapper, enabled
in the cycles in which the macro is accessed, so a macro's clock pin toggles
only then. ``scan_en`` opens every gate, so in ``shift`` mode every macro is
clocked in every cycle, with its enables taken from registers that are
shifting; the memories' contents are not kept across a scan test. The gates
are not opened by reset. Two thirds of the slices' and four fifths of the
stitch's registers stand behind clock gates as well, each enabled when its
registers load. The top's own registers are not gated.

The figures of runs R4 (the partitions) and R5 (the top) against run P1,
release 1.1 folded into the same flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (P1)
     - Release 1.2 (R4, R5)
   * - slice power, workload at SS
     - 34.9 mW
     - 21.6 mW
   * - stitch power
     - 28.2 mW
     - 13.1 mW
   * - block power (sign-off's figure at the top)
     - 170.2 mW
     - 101.5 mW, about 161 mA at 0.63 V
   * - ``clk`` insertion delay at SS, pin to registers
     - 389.7 to 528.9 ps
     - 415.4 to 565.0 ps
   * - ``clk`` insertion delay at FF
     - 217.4 to 311.9 ps
     - 233.1 to 326.2 ps
   * - ``pclk`` insertion delay at SS
     - 107.1 to 133.1 ps
     - 108.4 to 134.5 ps

The ``clk`` tree is longer because each slice's registers and memories now
sit behind gates, whose branches the partitions' trees balance against the
rest. The SoC's tree must balance the block's ``clk`` pin with the new
insertion delay. The partitions' drop is 0.18% (slice) and 0.15% (stitch) of
their 1.0% share, and the top's 0.75% of its 2.0%. ``make handoff`` wrote
the kit of revision b5985ff (33 files) from these layouts. The memories'
power still rests on the specification's
estimates beside their typical-only Liberty views.

Spare cells
~~~~~~~~~~~

From release 1.3 every level carries spare cells in its base layers, so that
a later change can be made on the metal layers alone. They stand in clusters
among the registers, named ``spare_<region>_c<NN>_<kind>_<N>``, and the plan
(Spare cells) gives their mix, reach and placement. Each slice copy and the
stitch carry their own, inside their abstracts.

.. list-table:: Spare cells by level (run SC1)
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Of each cluster
     - Besides
   * - ``ofi_slice`` (each copy)
     - 16
     - 400
     - 5 INV, 1 BUF, 1 NAND2, 1 NOR2, 1 AND2, 1 OR2, 1 AO21, 1 OA21, 6 AO22,
       2 OA22, 1 XOR2, 3 ``SDFHx1``, 1 ``ICGx2``
     - 2 ``TIELOx1`` and 1 ``TIEHIx1`` a cluster
   * - ``ofi_stitch``
     - 6
     - 186
     - 8 INV, 1 BUF, 1 NAND2, 1 NOR2, 1 AND2, 1 OR2, 1 AO21, 1 OA21, 6 AO22,
       1 OA22, 1 XOR2, 7 ``SDFHx1``, 1 ``ICGx2``
     - the same ties
   * - ``ofi_top``
     - 3
     - 181
     - 7 INV, 1 BUF, 1 NAND2, 1 NOR2, 1 AND2, 1 OR2, 1 AO21, 1 OA21, 5 AO22,
       1 OA22, 1 XOR2, 6 ``SDFHx1``, 1 ``ICGx2``
     - the same ties, and in the APB registers' cluster the 97 cells of
       release 1.1's ECO (46 ``INVx1``, 13 ``AND2x2``, 8 ``AO221x1``,
       7 ``AO32x1``, 6 ``AND3x1``, 5 ``NOR2x1``, 5 ``AND4x1``,
       3 ``AO222x2``, 2 ``AO332x1``, 1 ``OR4x1``, 1 ``OR2x2``)

A metal-only change uses them as follows:

#. The change is synthesized and its changed cones are mapped onto the spare
   kinds near the logic that it touches, within the plan's reach of its
   registers, and at the top within the APB clusters where it concerns the
   APB registers.
#. For each spare used, the connection from its cluster's ``TIELOx1`` is cut
   on metal, and its inputs and output are routed to the logic. A constant
   one comes from the cluster's ``TIEHIx1``, whose output is open.
#. A spare flip-flop is already clocked by the nearest leaf of its region's
   clock and can stay there. It joins the scan chain of the registers beside
   it by metal, or it is listed as unscanned. A gated group takes the clock
   gate and the flip-flops of one cluster, with the gate's clock on the leaf
   that those flip-flops were on and its test enable on ``scan_en``.
#. The ECO writes the names of the spares that it used, and
   ``scripts/spare_report.py --used`` then checks the rest of them. The
   ECO's sign-off keeps ``[frozen]`` with ``keep = ["base_layers", ...]``.

Release 1.3.2 takes five spares in this way (eco/README.rst), on release
1.3's layouts. Every other spare remains for a later change:

.. list-table:: Spares taken by release 1.3.2
   :header-rows: 1

   * - Level
     - Taken
     - Remaining
   * - ``ofi_slice`` (each copy, since the four share one layout)
     - ``spare_fit_c07_nor2_1``, ``spare_fit_c07_nand2_1``,
       ``spare_rest_c12_and2_1``
     - 397: cluster ``c07`` has no NOR2 or NAND2 left and ``c12`` no AND2,
       and the AO22 kind (an AND with one pair tied low) still stands in
       each of them
   * - ``ofi_stitch``
     - none
     - 186
   * - ``ofi_top``
     - ``spare_apb_c00_and3x1_1``, ``spare_apb_c00_ao21_1``
     - 179: the APB cluster ``c00`` has no base AO21 left, and its
       ``AO221x1`` cells and the AO22 kind stand in for it

The unused spares are inert. Their inputs are tied low and their outputs
are open, so the gates do not switch. The flip-flops hold 0 but are clocked
in every cycle, and they stand outside the scan chains, which an ATPG tool
reports as unscanned registers.

Routing over the block
----------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
     - SoC over the block
   * - M1 to M6
     - the partitions' signals and grid, and the top's signals and grid in the
       strip and the channels
     - nothing
   * - M7
     - the top's signals, including the links over the slices, and its M7
       straps
     - nothing
   * - M8
     - supply straps
     - nothing
   * - M9
     - supply straps, the block's supply pins
     - only its own connection to those straps

The block's signals stay on M2 to M7, which sign-off's routing check held in
run F4. The block's views and parasitics assume nothing above it but its own
grid, so the SoC should route no signals over it.

Known limitations
-----------------

* Every memory figure (timing, power, drop) rests on the memories'
  typical-only views and the plan's power estimates, so the memories carry
  twice the cells' derate.
* Flat timing reads the block's worst hold at +6.5 ps (FF, ``m_flow_tdata``),
  where the top's own sign-off reads +46.2 ps, since the flat run picks its
  reference register from every level's registers (run F4).
* For 320 of 14,760 compare points of the slice (the fit's divider and product
  registers) sign-off's RTL check rests on 20,000 random cycles rather than a
  proof (run F4).
* 13 drawn mutants survive (3 and 3 of the slice, 2 of the stitch, 1 and 4 of
  the top). Eight were proved to change nothing at the ports of their units,
  and five have neither a test nor a proof (run M1).
* The port budgets rest on one set of layouts (runs S2 and S3). The scan
  ports' functional ``-max`` and every shift-mode ``-max`` stay at 60% of the
  period. Every side of every context meets its frozen budget in run F4,
  the narrowest by 13 to 17 ps.
