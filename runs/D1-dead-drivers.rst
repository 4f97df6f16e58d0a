Run D1: dead inverters of the slice and the stitch
==================================================

Release 1.2's routed slice carries 26 inverters whose output drives nothing,
and its stitch 15 (run R4). None of them is in the synthesized
netlists. Every one is an ``INVx1`` whose output has the polarity of a scan
flop's QN, reached from that QN through one other inverter. Until the
chains were stitched, the scan swap tied each flop's SI to its own QN. That
pin was a load of QN polarity on every flop, and the repair inside
timing-driven global placement buffered it like any other load. Where a flop
feeds its logic through an inverter (Q from QN), the repair either added an
inverter after the existing one to give back QN for SI (``rebuffer*``), or
moved the logic onto a larger new inverter and turned the synthesized one
round to drive SI from it (synthesis's ``_N_`` names). The stitch, in the
same stage, took every SI off its own QN and left those inverters without a
load. The placed slice had 146 of them. The repair after the clock tree
removed 113 of these among its buffers and gave 7 a load again, and the
other 26 stayed to the end.

The traces were made on run R4's stage databases of the slice, each written
as a netlist by the router: the synthesized netlist and the floorplan have
no dead inverter, the first global placement with the stitch has 146, and
the clock tree stage 26, as the routed netlist. In all 146, and in the 15 of
the stitch's routed netlist, the path back from the dead output meets an
even count of inverters, the dead one included, and ends on an ``SDFHx1`` or
``SDFHx2`` QN. No dead inverter came from tie cells, from the hold ECO or
from recovery, and synthesis keeps every register in its own polarity.

The swap now leaves SI open, and the stitch connects it as before, so the
repair never sees that load. The checks after global placement
(``check_setup`` among them) now run after the stitch, because an open SI
is an unconstrained endpoint: with the old order the slice's stage failed
on 4,693 of them (``FLW-0931``), which shows that the check still catches an
SI left open. The full adders whose inverted carry (``CON``) is unused are
whole cells of which synthesis uses the sum, and they stay. Run R1's flat
timing counted 33 of them in each slice, and run R4's routed slice has 31.

.. list-table::
   :header-rows: 1

   * - Group
     - Cause
     - Before (R4)
     - After (D1)
   * - slice, ``rebuffer*`` inverters
     - added by placement's repair to drive SI from QN
     - 120 placed, 13 routed
     - 0, 0
   * - slice, synthesized inverters (``_N_``)
     - Q inverters turned round by placement's repair to drive SI
     - 26 placed, 13 routed
     - 0, 0
   * - stitch, ``rebuffer*`` inverters
     - as in the slice
     - 15 placed, 15 routed
     - 0, 0
   * - slice, full adders' ``CON``
     - a cell of which only the sum is used; stays
     - 32 placed, 31 routed
     - 32, 32
   * - stitch, full adders' ``CON``
     - as in the slice; stays
     - 8, 8
     - 8, 8

The counts come from ``scripts/dead_drivers.py``, which reads a flat
netlist and the output pins of every cell from the Liberty files, and lists
each output pin whose net no other pin, output port or assignment reads::

    L=$FLOW_HOME/platforms/asap7/lib/NLDM
    python3 scripts/dead_drivers.py build/ofi_slice/final.v --top ofi_slice \
      $(for f in $L/asap7sc7p5t_*_SS_* $L/fakeram*.lib; do echo --liberty $f; done)

On run R4's routed slice it prints::

    group FA CON synthesis 31
    group INV Y rebufferN 13
    group INV Y synthesis 13
    total 57 dead outputs, 26 of them inverters

What was run
------------

At revision 861bb62, ``make synth-ofi_slice`` and ``make place-ofi_slice``
gave a netlist and a placement identical to run R4's, file for file. With
the change, ``make final-ofi_slice``, ``make equivalence-ofi_slice``, ``make
final-ofi_stitch`` and ``make equivalence-ofi_stitch`` ran at ``THREADS=3``,
and ``signoff run signoff/<level>.toml --only slack`` on both routed levels.
Both placed netlists prove EQUIVALENT to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R4
     - Slice D1
     - Stitch R4
     - Stitch D1
   * - dead inverters, placed and routed
     - 146, 26
     - 0, 0
     - 15, 15
     - 0, 0
   * - setup at placement (flow's timer)
     - -0.9 ps
     - -12.1 ps
     - +71.2 ps
     - +37.7 ps
   * - sign-off setup SS, hold FF
     - +30.9, +8.1 ps
     - +25.4, +9.5 ps
     - +29.6, +10.1 ps
     - +33.1, +10.3 ps
   * - routed cells, cell area
     - 34,429, 4,840.1 um2
     - 34,685, 4,867.6 um2
     - 14,286, 2,337.5 um2
     - 14,559, 2,391.7 um2
   * - leakage after recovery (flow's timer)
     - 214.6 uW
     - 224.0 uW
     - 37.9 uW
     - 40.6 uW

Removing the load changes the placement, so every later stage takes other
paths. Both levels keep the release's bars of +20 ps setup and +5 ps hold.
The routed slice has 256 more cells, which the repairs on global routes
added. The routed stitch has 273 more, which its clock tree stage's repairs
added, and its recovery kept none of its size trial this time
(836 cells made smaller in run R4), so its leakage is 2.7 uW higher.

Not run: the top, which takes the same swap but had no dead inverter in
run R5 (its only dead outputs are 12 adder carries), and every sign-off check
of the partitions but slack, so sign-off's power, drop, equivalence and the
rest on these layouts wait for the next release run.
