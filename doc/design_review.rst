Ravine-OFI design review
========================

The plan was reviewed against the requirements before design work: concrete
cases were worked through it and its budgets recomputed. A second review of
the plan added cases S1 to S3, and a review of release 1.2's power plan
(clock gates in front of the SRAMs and the register groups) added G1 to G7,
a review of release 1.3's spare cells added SP1 to SP9, and a review of
release 1.3.1's ECO plan (eco/README.rst) added EC1 to EC5.
Each finding below gives the failing case, its severity, the fix made and the
test or run that covers it. Test names are runs of the top bench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last tiles of a frame followed by idle input are never drained,
       because a slice drained only during its next tile's first sweep.
     - high
     - The drain starts when the fit ends, and the next tile's first sweep
       waits behind it.
     - ``one_frame``
   * - R2
     - 256 seeds on one node stall the sweep 254 cycles and 256 seeds in row
       0 stall it 192, against 116 spare cycles with one fit lane.
     - high
     - The fit follows the last backward sweep two rows behind, which hides
       that sweep and leaves room for the stall.
     - ``workload`` (``FIGURE tile_cycles``)
   * - R3
     - A reset of one domain alone leaves the crossings inconsistent: stale
       configuration, a lost or stalled APB write, a false event.
     - high
     - Each domain's reset state is synchronised into the other, crossings
       are level handshakes that return to idle in either reset, the core
       reloads configuration before raising ``tready``, core accesses during
       a core reset end with ``apb_pslverr``, and each reset's minimum length
       includes three cycles of the other clock.
     - ``core_reset``, ``apb_reset``, ``min_reset``
   * - R4
     - With five register stages before the first write, words 1 to 3 of an
       edge beat reach the 256x32 at cycles 6 to 8.
     - high
     - The ingress register drives the slices' SRAM write ports, the staging
       register writes words 1 to 3 at edges 3 to 5, and edge beats are
       accepted at one every four cycles while a slice loads.
     - RTL assertions in the slice and the top, on every run; routed flat
       timing of the far-slice path (``make checks``)
   * - R5
     - After a core reset in mid-frame the seed stream runs two tiles ahead
       of the edge stream for the rest of the frame, and a tile without seeds
       cannot be sent as an empty packet.
     - medium
     - Start of frame on both streams, the tile index in seed bits 57:48, an
       empty-tile marker, both streams dropped to the next start of frame
       after a core reset, and a mismatch flagged.
     - ``core_reset``, ``mismatch``
   * - R6
     - A seedless tile, or a node walled off by cost-255 edges, gives weight
       0 to all entries and the weighted mean becomes 0/0.
     - medium
     - Cost 255 is an empty entry of weight 0, and such a node gets flow
       (0, 0) and is counted in ZERO_NODES.
     - model self-test; frame 01 in ``workload``; ``registers``
   * - R7
     - After idle the slices' drains queue on the collection and the fourth
       slice's first sweep waits 2,304 cycles.
     - medium
     - The dispatch starts each tile at least 1,024 cycles after the
       previous one.
     - ``workload`` (starts from idle)
   * - R8
     - With symmetric blend weights, interpolating pixel row 55 needs node
       row 27 of the tile above, which no memory keeps.
     - medium
     - The earlier tile has weight 1 on the first overlap row and column
       (1, 3/4, 1/2, 1/4), so four stored rows suffice.
     - every multi-tile frame compared beat by beat
   * - R9
     - Outlines sized on the synthesized netlist place at 56 to 61%, not 52%
       and 54%.
     - medium
     - Utilization is measured on the final routed database and the outlines
       are fixed at RTL freeze from the first full pass's routed area.
     - run S1 read 51.3% and 53.5% routed; on the frozen outlines run F2
       reads 51.8% and 53.9%
   * - R10
     - The drop along a partition's M6 between the top's contacts is counted
       at no level.
     - medium
     - The top drops to the partitions' M6 at every M8 crossing, and each
       partition's IR run is fed only at those points.
     - run F2, fed at the contacts: slice 0.33%, stitch 0.44% (0.52% and
       0.68% in run S1, before the M5 straps went to 2.7 um)
   * - S1
     - A core reset while a slice fits the last tile of frame k, with the
       edges of frame k+1's first tile already accepted, makes the edge stream
       drop to frame k+2 and the seed stream keep frame k+1, so every later
       frame pairs edges with the previous frame's seeds. Both tile indices
       are 0, so nothing is flagged.
     - high
     - Both streams carry the frame number (``s_edge_tuser[4:1]``, seed bits
       61:58). After a core reset each stream drops to a start of frame, and
       the one that is behind drops again until the numbers agree. Every seed
       tile's number is compared.
     - ``core_reset`` (reset one tile before a frame boundary)
   * - S2
     - The core's first configuration request after its reset is taken by the
       APB side as the re-based toggle value and never answered, so
       ``tready`` stays low.
     - high
     - The crossings carry levels, not toggles. A request stays high until it
       is acknowledged and is answered after the other side's release, so
       there is no toggle to re-base.
     - ``min_reset`` (resets at minimum length in each cycle of a transfer)
   * - S3
     - After ``presetn`` alone the registers read their defaults while the
       slices keep the old settings, and a later ``rst_n`` changes results
       without a register write.
     - medium
     - The core takes its configuration after either reset and after each
       write, and applies it from the next start of frame. Each slice takes it
       with the first edge beat of a tile.
     - ``apb_reset`` (frame 08 shows which threshold a frame used)
   * - G1
     - The power figure counts every SRAM twice: its Liberty power (74.2 mW
       in run P1) and the specification's fixed estimate (60.6 mW). Counted
       once, P1 would be 109.6 or 96.0 mW, below the 135 mW target before any
       change.
     - high
     - No change to the measure: the release target is stated on the
       sign-off figure, which adds the fixed estimates to the Liberty power.
       The plan says so and gives P1 without the estimates.
     - run P1 and the release run (``make power-breakdown``)
   * - G2
     - At eight seed reads a node and one tile per 21,214 cycles a seed macro
       is accessed in at least 39.8% of cycles, against the workload's 23.4%
       to 33.2%, so the seed gates save 5.8 mW rather than 6.7 mW at full
       load.
     - medium
     - The plan gives both figures. The goals keep about 15% to spare.
     - ``make activity`` (run P1)
   * - G3
     - A register loaded in every cycle whose value repeats is picked by the
       change share, but its gate would never close, and the saving leaves
       out the gates' own power.
     - medium
     - Registers that the RTL loads in every cycle stay ungated. The saving is
       taken over the flip-flops that stand behind the new gates, less the
       gates' own clock pins.
     - ``make gating``, ``make activity`` and the release run's power
   * - G4
     - A gated macro holds its last read data instead of returning X, so the
       bench no longer sees a use of read data from a cycle without a read.
     - medium
     - A bench module forces each wrapper's read data to X in the cycles after
       an edge without a read, in the four-state simulator.
     - ``make sim`` and ``make sim-negative``
   * - G5
     - Gating the registers that launch or take the partition and top ports
       moves their clock arrival against the frozen port budgets, whose
       narrowest sides keep 25.6 ps of hold and fail by 6.9 ps of setup.
     - medium
     - The port registers stay on the free clock: the slices' ``cl_data``, the
       top's skids and the stitch's ``sx_`` skid.
     - ``make checks`` (budgets) on the release run
   * - G6
     - At the first edge of a core reset the edge-cost macro's ``ce``, taken
       from the ``dl_`` inputs, can still be high, against the plan's
       statement that every ``ce`` is low in reset.
     - low
     - The plan states the write at that edge. It completes a beat that the
       reset discards, and the word is written over before it is read.
     - ``core_reset``, ``min_reset``
   * - G7
     - The plan's register saving was 12.8 mW where its own figures give
       13.0 mW, and P1's total was given as 170.1, 170.2 and 170.0 mW.
     - low
     - The figures were recomputed from the unrounded breakdown.
     - run P1 (``runs/P1-power-breakdown.rst``)
   * - SP1
     - A spare inverter at the slice's reach of 31 um adds 94 ps to a path
       against the 79.5 ps that the reach allowed, and a spare multiplexer
       at the fit's spacing adds 104 ps, because the reach counted the wire
       alone.
     - high
     - The reach counts the spare's own delay into its wire from the SS
       tables, kind by kind, and each kind takes the drive with the longest
       reach (x2 for the gates). A region's spacing is its kinds' shortest
       reach.
     - ``make spare-plan``, ``make check-spares`` on run SC1 and the release
   * - SP2
     - A change on the slice's ``dl_data`` path into the edge-cost memory,
       covered at the level's reach, breaks the frozen inside budget of
       ``dl_data`` in all four contexts.
     - high
     - Each region's budget is the slack of its own register-to-register
       ends. Port and memory paths are left out: a metal change on a port
       path is held to the frozen budget by sign-off's frozen check, and
       memory pins take no spare.
     - the plan's Reach, sign-off's ``frozen`` on a metal change
   * - SP3
     - Release 1.1's 97-cell change, mapped onto two-input kinds, needs 139
       gates (51 AND2, 12 OR2), and no cluster holds a tie-high to use an
       AND-OR gate as an OR.
     - high
     - The APB clusters hold the ECO's 97 cells of its own cells, and every
       cluster holds a ``TIEHIx1`` with its output open.
     - ``make check-spares`` (mix and ties) on run SC1 and the release
   * - SP4
     - The spares take the slice and the stitch closer to the top of their
       routed utilization bands, which the plan did not count.
     - medium
     - The spares count in utilization, and the cost table gives each
       level's figure before and after.
     - ``make checks`` (targets) on the release run
   * - SP5
     - The reach is measured from registers, but a change connects at a
       gate, which can lie farther from a cluster.
     - medium
     - The report also holds every synthesized gate within the shortest
       reach of its nearest cluster's region.
     - ``make check-spares``
   * - SP6
     - A gated group built of flip-flops from several clusters is clocked
       about 78 ps late behind the spare clock gate, and the plan left its
       enable and test enable unconnected.
     - medium
     - A gated group takes the gate and the flip-flops of one cluster, with
       the gate on the leaf that those flip-flops are on and its test enable
       on ``scan_en``. A larger group is a change of the base layers.
     - the plan's Ties, clocks and protection (no run)
   * - SP7
     - The spare report fails on any database that has used a spare, so
       ``make checks`` would fail on every metal change.
     - medium
     - ``--used`` names the spares that a change took, whose pins are then
       not held to the ties. The count and reach still apply to the base
       layers.
     - ``scripts/spare_report.py --used`` (not yet run on a change)
   * - SP8
     - The ``pclk`` sides of the crossings fall in the top's ``clk`` region,
       so a ``clk`` spare flip-flop counts as their cover.
     - low
     - The regions stay as they are. Every register of the three crossings
       lies within 76 um of the APB cluster's ``pclk`` flip-flops, whose
       spacing is 184 um, and a change on a ``pclk`` side uses those.
     - run SC1 (distances from its routed top)
   * - SP9
     - The spare flip-flops are registers outside every scan chain, and they
       are clocked in every cycle.
     - low
     - The plan and the integration notes state the scan exception, and the
       spares' power is part of the release's block power.
     - the release run's ``power_mw``
   * - EC1
     - The slice's new term runs from the exponent's decode at the seed
       memory's pins, over about 85 um, into seed_rd's OA211, a path that the
       plan did not time; the same span cost the first mapping 59 ps.
     - high
     - The stage reports after routing the SS slack through every taken
       spare with the level's extracted parasitics, and the plan gives the
       measured paths. The release run's sign-off reads the slice's setup.
     - ``spare_paths.txt`` of ``make final-ofi_slice_eco``, sign-off's
       ``slack`` in run E3
   * - EC2
     - The cone search compares cones wider than 20 bits on random values
       alone, and the ID read needs 14 fixed bits, so a run could miss the
       changed ends of the top.
     - medium
     - The random rounds are weighted towards 0, and both changed ends are
       found. The search only describes the change: each routed level is
       proved against its patched RTL by sign-off's ``equiv`` and ``rtl`` and
       by the equivalence checker.
     - ``make cones-ofi_top_eco``, sign-off's ``equiv`` in run E3
   * - EC3
     - The specification left out that a node with entries on both sides of
       224 can change flow and move into FALLBACK_NODES, since D is taken
       over fewer entries.
     - medium
     - The specification's Release 1.3.1 states that every sum, D and the
       mean are taken over the entries below 224, and what follows for
       FALLBACK_NODES and ZERO_WEIGHT.
     - the bench's ``fit_cutoff`` on frame 10, whose FALLBACK_NODES goes
       from 1 to 22
   * - EC4
     - The register table gave ID's reset value as 0x4F464901 alone.
     - low
     - The table gives the value of each release.
     - the patched bench's ``registers`` and ``min_reset`` runs, which read
       0x4F464902 out of reset
   * - EC5
     - The plan's Spare cells spoke of 16 gates a cluster, where its tables
       give 21 and 23.
     - low
     - The text gives both counts.
     - none (text)

Smaller points settled in the specification: ports keep accepting for the two
cycles before the synchronised reset asserts and those beats are discarded,
``m_flow_tvalid`` falls in mid-packet on a core reset, the round robin is not
restarted by a start of frame, gated registers have their gate open during
reset, the SRAM models return X after a cycle without chip enable, and the
``irq`` events are named in the register map.
