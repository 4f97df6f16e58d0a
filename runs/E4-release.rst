Run E4: release 1.3.2, with ``scan_en`` timed in shift mode
===========================================================

Run E4 rebuilt release 1.3 from an empty build folder, built release 1.3.2's
ECOs on it and signed every level off. Release 1.3.2 unmasks CONFIG_PENDING
while the APB domain sees the core in reset and reads ID 0x4F464903, on the
top's metal layers. In the same revision the shift constraints stop holding
``scan_en`` at 1, and the top's placement check stops on every finding of
``check_setup`` but the two reset inputs.

Layouts
-------

The first build lost the top's ``PLACE_DENSITY = 0.55`` with the edit of
``flow/ofi_top/place.mk``. Its top placed at the flow's default density and
came out of recovery at -3.4 ps of setup with 2,248 hold buffers, against
release 1.3's +23.0 ps and 1,486. With the line restored, every level's
netlist, DEF and parasitics, and the partitions' views, came out byte for
byte as those of a clean clone of the previous revision (e74b395) built on
the same machine, and the flow's figures are run R6's:

.. code-block:: text

    ofi_top    recover  slow setup 23.0 ps hold 37.2 ps, fast hold 13.3 ps, ... hold buffers: 1486 in all, ... 519 taken out
    ofi_top    final    slow setup 23.0 ps TNS 0.0 ps hold 37.2 ps, fast setup 251.7 ps TNS 0.0 ps hold 15.5 ps

The top's placement check now excuses ``rst_n``, ``presetn`` and the first
stages of their synchronisers by name, and nothing else was found:

.. code-block:: text

    check: excused, input ports missing set_input_delay: presetn
    check: excused, input ports missing set_input_delay: rst_n
    check: excused, unconstrained endpoints: u_apb_rst_sync.stage1$_DFF_P_/D
    check: excused, unconstrained endpoints: u_core_rst_sync.stage1$_DFF_P_/D

Shift mode
----------

Without the case analysis, flat timing of the top in shift mode first read
a path from ``scan_en`` through the APB reset into ``apb_prdata[25]`` at
-5,549.3 ps. It fell under the 1,122 ps bound that the shift constraints put
on ``clk`` to ``pclk`` handshakes, because the bound started at the clock
``clk`` and ``scan_en`` is an input on ``clk``. The bounds now start at
``clk``'s registers. Sign-off's crossing check then searched shift mode for
the first time and asked for the resets' entry there, which the top's
configurations now give.

.. list-table:: ``scan_en`` in shift mode (ps)
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - slice (sign-off, 6 ns outside)
     - +2,446.4
     - +3,222.2
     - +22.1
     - at least +10.0
   * - stitch (sign-off, 6 ns outside)
     - +2,958.9
     - +3,454.3
     - at least +28.2
     - at least +10.4
   * - top with the partitions' views (sign-off, 5 ns outside)
     - +3,077.8
     - +4,003.8
     - at least +36.7
     - at least +15.1
   * - flat, release 1.3's levels (``make checks``)
     - +1,899.0
     - +3,503.7
     - +131.2
     - +40.8

A hold figure given as "at least" is the worst of the mode, which another
path sets. The frozen-budget check now compares 1,184 partition sides, 80
more than before, and fails 8 of them at SS, all in shift mode:

.. code-block:: text

    check-budgets: FAIL frozen budgets: 8 of 1184 sides over budget: u_slice3/scan_en -max shift SS outside 6504.8 ps
    against 6000 ps (-504.8 ps); u_stitch/scan_en -max shift SS outside 6406.2 ps against 6000 ps (-406.2 ps);
    u_slice2/scan_en -max shift SS outside 6311.3 ps against 6000 ps (-311.3 ps); u_slice3/rst_n -max shift SS
    outside 6211.4 ps against 6000 ps (-211.4 ps); u_slice1/rst_n -max shift SS outside 6078.5 ps against 6000 ps
    (-78.5 ps); u_stitch/rst_n -max shift SS outside 6069.6 ps against 6000 ps (-69.6 ps) and 2 more

The inside of each partition leaves at least 2,403.8 ps for ``scan_en`` and
3,547.9 ps for ``rst_n``, so the paths meet end to end. The top's share runs
from its 5 ns port budget through a trunk that carries four hold buffers
right after the port's buffer, which the functional layout put there, to the
far slices and the stitch. A release made on the metal layers can't move
them, so the sides stand in ``signoff/pending``; every side meets at FF.

The ECO
-------

The cone search found one changed end of 4,330 at the top,
``apb_prdata[1]``, and the slice's as in release 1.3.1. The top's stage
moved one gate input and took two spares:

.. code-block:: text

    moved _06386_/B3 from _02267_ to _02266_
    new net eco_id_read from spare_apb_c00_and3x1_1/Y
    new net eco_id_bit1 from spare_apb_c00_ao21_1/Y
    slack u_apb_regs.apb_prdata\[1\]$_DFF_P_/D setup and hold before 954.7 71.1 after 877.6 83.8
    summary spares 2 added 0 removed 0 changed 0 rerouted 10

The equivalence checker proved the routed top equal to the patched RTL
(``Verdict: EQUIVALENT``). The slice's ECO came out as in run E3.

The bench's new ``config_pending`` run, and the exact STATUS reads of the
``registers``, ``core_reset`` and ``irq_status`` runs, failed on the patched
RTL without ``12-pending-rtl.patch`` in both simulators, at the read right
after the FIT_THRESH write with ``rst_n`` held (``register 0x010 reads
00000001, expected 00000003``) and at the first read after an APB reset
alone (``STATUS 00000001 in the first access after the APB reset``), and
passed with it. The first sign-off of ``ofi_top_eco`` stopped at its design
check, since the bench's list then held 13 runs and a design allows 12; the
run now stands beside ``fit_cutoff`` as an extra bench.

Sign-off
--------

Record runs, in the build of this revision, one at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS, func (shift)
     - Hold FF
     - Power
     - Drop
     - Minutes
   * - ``ofi_slice``
     - SIGNOFF PASS, 28 checks
     - +25.6 ps (+2,446.4 ps)
     - +10.0 ps
     - 21.7 mW
     - 0.18%
     - 14
   * - ``ofi_stitch``
     - SIGNOFF PASS, 28 checks
     - +34.1 ps (+2,958.9 ps)
     - +10.4 ps
     - 13.2 mW
     - 0.15%
     - 8
   * - ``ofi_top``
     - SIGNOFF PASS, 29 checks
     - +20.6 ps (+609.8 ps)
     - +15.1 ps
     - 102.3 mW
     - 0.76%
     - 33
   * - ``ofi_slice_eco``
     - SIGNOFF PASS, 29 checks
     - +25.6 ps (+2,446.2 ps)
     - +10.9 ps
     - 21.6 mW
     - 0.18%
     - 18
   * - ``ofi_top_eco``
     - SIGNOFF PASS, 30 checks
     - +20.6 ps (+609.6 ps)
     - +15.1 ps
     - 101.9 mW
     - 0.75%
     - 33

The partitions' shift setup fell from +3,505.1 and +3,561.7 ps to the
figures above, since ``scan_en`` is now their worst shift path. The other
figures are run E3's. ``make checks`` and ``make checks-eco`` passed 11 of
12 each, every negative case failing as it must, with the frozen budgets
failing as above. Flat timing with the ECO's slice reads +16.6 ps setup
(func SS) and +7.7 ps hold (func FF) on ``clk``.

Hand-off
--------

``make handoff-eco HANDOFF_RUN=E4`` in a checkout of revision 86f84e2, on
this build, wrote the 1.3.2 kit of 33 files into ``build/handoff_eco``: the
top's GDS merged with the slice's after its ECO and the stitch's as
released, the partitions' LEF and timing views, every level's netlist, SPEF
and constraints, flat timing and both budgets with per-instance slack. All
five stamps were current, the top's views were written one corner a session
(clock to output 840.6, 599.2 and 464.4 ps late at the slow, typical and
fast corners), flat timing passed in 4 of 4 runs, and the budget report in
the kit carries the 8 shift-mode sides above. Both of the hand-off's
negative cases failed as they must.

Release bars
------------

At revision 86f84e2, in a clean clone with an empty build folder, ``make -j2
all`` laid every level out in 11 minutes, byte for byte as above, and ``make
signoff SIGNOFF_MODE=--release SIGNOFF_FULL_JOBS=12`` built both ECOs and
signed every level off with the release bars, in 139 minutes in all:

.. code-block:: text

    SIGNOFF PASS ofi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofi_stitch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ofi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ofi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals the record runs'. The routed top was proved equal to
the RTL, and the cone search's negative case failed as it must. ``make
checks`` and ``make checks-eco`` passed 11 of 12 each, with the frozen
budgets failing on the same 8 sides, so ``make signoff`` ended with exit 2.

Not run in E4: ``.ci/run`` alone on this revision.
