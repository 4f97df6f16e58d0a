Run R6: release 1.3 with spare cells in every level
===================================================

Run R6 built revision ce68b82 in a clean clone with an empty build folder.
``make -j2 signoff SIGNOFF_FULL_JOBS=8`` laid every level out in 13 minutes,
signed each off with ``--record`` and ran ``make checks`` (116 minutes in
all), which passed 12 of 12. ``make signoff SIGNOFF_MODE=--release`` then signed every level off
again on the same layouts with the release bars (86 minutes), and ``make
checks`` again passed 12 of 12. The layout scripts are those
of revision da7b1ba, and the layouts came out cell for cell as those of run
SC1's last partitions and top (34,636, 14,059 and 9,962 cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, func (shift)
     - Hold FF
     - Power
     - Drop
     - SLVT
     - Mutants, all and control
   * - ofi_slice
     - SIGNOFF PASS, 28 checks, 29 with the release bars
     - +25.6 ps (+3,505.1 ps)
     - +10.0 ps
     - 21.7 mW
     - 0.18%
     - 7.4%
     - 29 of 30, 18 of 20
   * - ofi_stitch
     - SIGNOFF PASS, 28 checks, 29 with the release bars
     - +34.1 ps (+3,561.7 ps)
     - +10.4 ps
     - 13.2 mW
     - 0.15%
     - 0.8%
     - 30 of 30, 17 of 20
   * - ofi_top
     - SIGNOFF PASS, 29 checks, 30 with the release bars
     - +20.6 ps (+609.8 ps)
     - +15.1 ps
     - 102.3 mW with the partitions
     - 0.76%
     - 0.3%
     - 28 of 30, 17 of 20

Both passes gave the same figures at every level. The record pass counts
one check fewer, since its ``record`` check writes the figures to
``runs/signoff.csv`` without comparing them. The release pass reads:

.. code-block:: text

    SIGNOFF PASS ofi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofi_stitch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow's own figures, from ``build/flow_runs.txt``:

.. code-block:: text

    ofi_slice  recover  slow setup 25.1 ps hold 24.7 ps, fast hold 10.0 ps, SLVT 15.9% to 7.4%, hold ECO added 3 cells
               of BUFx2_ASAP7_75t_R in front of 3 ends, then fast corner alone: hold 11.1 ps
    ofi_stitch recover  slow setup 25.1 ps hold 19.0 ps, fast hold 6.0 ps, SLVT 2.8% to 0.8%, hold ECO added 22 cells
               of BUFx2_ASAP7_75t_R in front of 22 ends, then fast corner alone: hold 11.0 ps
    ofi_top    recover  slow setup 23.0 ps hold 37.2 ps, fast hold 13.3 ps, hold buffers: 1486 in all, 519 taken out,
               budget: 4 links bounded, 9 cells new or resized, hold ECO added 126 cells of BUFx2_ASAP7_75t_R in
               front of 112 ends, then fast corner alone: hold 15.6 ps, flat timing, fast corner: hold 7.0
    ofi_top    equivalence Verdict: EQUIVALENT

``make checks`` passed 12 of 12, each with its bad input failing as it
should:

.. code-block:: text

    check-flat: PASS flat timing: 4 of 4 mode and corner runs without negative slack
      func SS clk setup +16.6 ps, hold +24.6 ps; func FF clk hold +7.0 ps; pclk hold +15.6 ps at FF
    check-targets: PASS targets: 29 met, 0 missed
    check-budgets: PASS frozen budgets: 1104 sides within budget in 4 flat runs, worst outside +10.1 ps
      (u_stitch/fo_data[24] -min func FF), inside +10.7 ps (u_stitch/scan_out[6] -min func FF)
    check-spares: PASS spares: every level holds its plan's spares within reach

The sweep loop closes in one cycle with 25.6 ps of slack (1,042.1 ps after
the launch clock), and the dispatch's far path, from ``u_dispatch.dl_kind[1]``
to ``u_slice3``'s seed SRAM, arrives 756.1 ps after its clock with 297.8 ps
of slack.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R4, R5)
     - Target
     - R6
   * - spares, slice, stitch, top
     - none
     - the plan's count and reach, at least 1% of the level's cells
     - 400 (1.17%), 186 (1.34%), 181 (1.85%), every level within reach
   * - block power, SS
     - 101.5 mW
     - at most 103 mW
     - 102.3 mW
   * - cells added by layout to the top, taps, end caps, ties and spares aside
     - 3,384
     - at most 3,600
     - 4,027, missed
   * - SLVT share, slice, stitch, top
     - 7.1%, 0.8%, 0.8%
     - at most 7.6%, 1.3%, 1.3%
     - 7.4%, 0.8%, 0.3%
   * - setup SS, func (shift)
     - +30.9 (+3,505), +29.6 (+3,538), +72.9 ps (+628.3)
     - at least +20 ps
     - +25.6 (+3,505.1), +34.1 (+3,561.7), +20.6 ps (+609.8)
   * - hold FF, each level and flat
     - +8.1, +10.1, +9.3 ps; flat +7.2 ps
     - at least +5 ps
     - +10.0, +10.4, +15.1 ps; flat +7.0 ps
   * - tile interval
     - 14,813 cycles
     - 14,813
     - 14,813 at every level's bench
   * - utilization, slice and stitch
     - 52.9%, 52.3%
     - 50 to 54%, 52 to 56%
     - 53.2%, 52.4% (53.0% and 52.6% without the spare stage, run SC1)
   * - frozen budgets, worst outside and inside
     - +22.1 ps, +15.3 ps
     - every side met
     - +10.1 ps, +10.7 ps, 1,104 of 1,104 sides
   * - drop, slice, stitch, top
     - 0.18%, 0.15%, 0.75%
     - 1.0%, 1.0%, 2.0%
     - 0.18%, 0.15%, 0.76%

The die, core and outline figures, pin sides and order, macro orientations,
channels and routing layers are release 1.2's (``make checks``'s 29 layout
targets, and sign-off's ``size`` and ``placement``).

The top's added cells
---------------------

``scripts/added_cells.py`` on R6's routed top, taps, end caps, ties and
spares aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - R5
     - R6
   * - design repair (the ``dl_`` repeaters included)
     - 1,708
     - 1,682
   * - setup repair, the budget ECO included
     - 819
     - 629
   * - hold repair
     - 337
     - 967
   * - port buffers
     - 384
     - 381
   * - clock tree, the five partition clock buffers included
     - 118
     - 224
   * - scan buffers
     - 18
     - 18
   * - hold ECO
     - 0
     - 126
   * - all
     - 3,384
     - 4,027

Hold buffers take the difference. The top's own registers are clocked late
against the partitions' at the strip's east end (the egress registers about
110 ps after them at SS), and the hold repair pads the paths into them; 734
of the 967 serve the top's own logic and 125 the egress. Run SC1 laid the
top out seven times on these partitions, with the partitions' clock pins
delayed, the ingress and egress registers moved up the tree and the hold
ECO given the budget sides. The fewest added cells among those layouts were
3,895, on one whose flat setup read -17.7 ps, and every layout that met
flat timing and sign-off's port skew added more than R6's. The target
therefore stays open in ``signoff/pending`` with R6's figure.

The hold ECO's allowance
------------------------

``make hold-allowance`` (run H1's method) compared the flow's fast-corner
hold with sign-off's FF hold in functional mode on every end of R6's
layouts, with sign-off's timing of the release pass. Every end that sign-off
times was in the flow's list at every level. The difference is the flow's
slack less sign-off's, in ps:

.. code-block:: text

    level       ends       count     min  median    95th    99th     max
    ofi_slice   all        10126  -19.55   +0.51   +1.83   +2.95   +7.32
                < 20 ps     1044   -2.46   +0.37   +1.21   +1.80   +2.88
    ofi_stitch  all         8044  -14.96   +0.45   +2.78   +3.90   +6.22
                < 20 ps     1496   -8.14   +0.34   +1.08   +1.41   +2.15
    ofi_top     all         4316  -25.58   +0.38   +3.25   +5.97  +14.23
                < 30 ps     1314   -7.68   +0.48   +1.75   +4.20   +7.30
                < 20 ps       48   -2.42   +0.30   +2.66   +3.18   +3.18

Ends under 20 ps differ by at most 3.2 ps at any level, so the ECO's 4 ps
allowance (run H1) stands for these layouts. The top's larger differences,
up to +7.3 ps, are on ``u_dispatch.dl_data`` ends that sign-off reads at
20.8 ps and more, well above the ECO's target.

Hand-off
--------

``make handoff HANDOFF_RUN=R6`` in the same clone, moved on to revision
cd76c1d (this record, with no change to any stage's inputs), found all five
layout stamps current and wrote the kit of 33 files. Its flat timing passed
4 of 4 runs and its budget report met 1,104 of 1,104 sides, as above. The
kit's netlists carry the spare cells and their ties (``spare_*``), and its
MANIFEST names the revision and each layout's stamp.

Revision 92316a1 changes only a comment in the top's clock tree settings,
which the stage's hash covers. ``make final-ofi_top`` in the same clone then
ran the top again from its clock tree stage and wrote the same routed
netlist, DEF and SPEF, byte for byte, and the hand-off's stamp check passed
at that revision.

Not run
-------

The RTL is release 1.2's, so the power breakdown (``make
power-breakdown``), ``make activity`` and ``make compare-ports`` were not
run again. No change has been made on the spares, so neither a routed
metal-only change nor ``scripts/spare_report.py --used`` has run on these
layouts. The slice with two fit lanes was not built. Sign-off's drc samples
windows of each die rather than all of it.

CI
--

``.ci/run`` with an empty HOME, in a clean clone of revision cd76c1d with
its own build folder, passed all 13 steps of ``make ci`` and its own 5
checks in 31 minutes of wall time, while the hand-off and the top's
rebuild ran beside it.
