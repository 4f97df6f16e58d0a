Run E3: release 1.3.1, the metal-only ECOs of the slice and the top
====================================================================

Run E3 rebuilt release 1.3 in a clean clone with an empty build folder and
then built both ECOs on it.

#. At revision 9a09068, ``make -j2`` laid every level out and wrote the
   partitions' views and the routed top's equivalence (EQUIVALENT), in 70
   minutes. Every level's netlist and DEF came out byte for byte as run R6's.
#. At revision 33b13ca, which adds release 1.3.1, ``make signoff`` found
   release 1.3's layouts current by their content stamps and built the ECO
   sources, both patched levels' synthesis and cones, the slice's ECO and
   views and the top's ECO, in 15 minutes. Its sign-off steps had been given
   ``--release --record`` together, which sign-off refuses (``SIGNOFF ERROR:
   CI and releases compare figures with the record``), so they ran nothing.
   The run's own checks passed: ``make checks`` 12 of 12 on release 1.3's
   levels, ``make checks-eco`` 12 of 12 on the ECO's levels, and the cone
   search's negative case.
#. Sign-off of ``ofi_slice_eco`` and then ``ofi_top_eco`` with ``--record``,
   on a copy of these ECO build folders (revision 6169540), wrote their rows
   of ``runs/signoff.csv`` (revision 2616dcf). Both read SIGNOFF PASS.
#. At revision 2616dcf, ``make signoff SIGNOFF_MODE=--release
   SIGNOFF_FULL_JOBS=14`` in the clone signed release 1.3's three levels off
   with the release bars, ran ``make checks`` again (12 of 12) and the cone
   search's negative case, and signed ``ofi_slice_eco`` and ``ofi_top_eco``
   off with the release bars, in 181 minutes. It was stopped in its last
   step, ``make checks-eco``, which step 2 had run on the same layouts.

The ECO stages
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken, distance to the cell joined (reach)
     - Nets routed again
     - Slack at SS through the spares (extracted, one corner)
   * - slice
     - ``spare_fit_c07_nor2_1`` 21.3 um (67), ``spare_fit_c07_nand2_1``
       22.4 um (66), ``spare_rest_c12_and2_1`` 16.7 um (57)
     - 9: three exponent nets, the OA211's B net, three new nets, two tie
       nets
     - 63.1 ps through all three; ``seed_rd``'s tightest path, through the
       OA211's C input, which the ECO leaves as it was, 52.4 ps against
       52.7 ps before
   * - top
     - ``spare_apb_c00_and3x1_1`` 4.5 um (195), ``spare_apb_c00_invx1_46``
       4.0 um (199), ``spare_apb_c00_and2_1`` 6.8 um (233),
       ``spare_apb_c00_ao21_1`` 10.7 um (233)
     - 10: three found nets, two old next states, four new nets, one tie net
     - 874.8 ps (AO21) to 4,950.9 ps (INVx1), all on ``pclk`` paths

The cone search found one changed end in the slice (``seed_rd``) of 10,263
and two at the top (``apb_prdata[1:0]``) of 4,330, and the five slice
registers that the patched synthesis drops (``u_lanes.held_list[12:8]``).
No cell was added, removed, moved or resized, and the router routed no net
beyond those whose pins changed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (record run)
     - Setup SS, func (shift)
     - Hold FF
     - Power
     - Drop
     - Frozen
   * - ``ofi_slice_eco``
     - SIGNOFF PASS, 29 checks
     - +25.6 ps (+3,505.1 ps)
     - +10.9 ps
     - 21.6 mW
     - 0.18%
     - base layers, pins, pin order, outline, ports, clock tree unchanged;
       goals met (9 nets of at most 18)
   * - ``ofi_top_eco``
     - SIGNOFF PASS, 30 checks
     - +20.6 ps (+609.4 ps)
     - +15.0 ps
     - 101.9 mW
     - 0.75%
     - as the slice; goals met (10 nets of at most 24)

Against release 1.3 (run R6), the slice's setup is unchanged to 0.001 ps,
since its tightest path lies elsewhere and ``seed_rd``'s keeps its cells, and its worst hold end
rose from +10.0 to +10.9 ps. The block's power fell from 102.3 to 101.9 mW,
since entries of cost 224 and more are no longer read from the seed memory.
The top's ``levels`` check read the slice's ECO report and release 1.3's
stitch report as PASS.

Mutants and coverage ran on both ECO configurations. The survivors lie
outside the changed logic: slice 24, 94 and 107, as in release 1.3 (94 is
proved equal at the lanes, 107 caught by a unit bench), and top 8, 21, 95,
99 and 103 of this configuration's draw, in the dispatch, the seed intake
and the fit queue's clock gates. No mutant of ``ofi_fit``'s ``seed_rd`` or
of the ID survived.

Project checks on the ECO's levels (``make checks-eco``), from step 2:

::

  check-flat: PASS flat timing: 4 of 4 mode and corner runs without negative slack
  check-budgets: PASS frozen budgets: 1104 sides within budget in 4 flat runs, worst outside +10.1 ps (u_stitch/fo_data[24] -min func FF), inside +10.7 ps (u_stitch/scan_out[6] -min func FF)
  check-spares: PASS spares: every level holds its plan's spares within reach
  12 passed, 0 failed

Flat timing with the ECO's slice in all four contexts reads +16.6 ps setup
(func SS) and +7.7 ps hold (func FF) on ``clk``.

Hand-off
--------

``make handoff-eco HANDOFF_RUN=E3`` at revision 2616dcf, while step 4 ran,
wrote the 1.3.1 kit of 33 files into ``build/handoff_eco``: the top's GDS
merged with the slice's after its ECO and the stitch's as released, the
slice's and the stitch's LEF and timing views, every level's netlist, SPEF
and constraints, flat timing and both budgets with per-instance slack. All
five stamps were current, the top's views were written one corner a session
(clock to output 840.7, 599.2 and 464.4 ps late at the slow, typical and
fast corners), flat timing passed in 4 of 4 runs and the budget check in
1,104 of 1,104 sides. Both of the hand-off's negative cases failed as they
must.

Release bars
------------

.. list-table::
   :header-rows: 1

   * - Level
     - With the release bars (step 4)
     - Setup SS, func (shift)
     - Hold FF
     - Power
     - Drop
   * - ``ofi_slice``
     - SIGNOFF PASS, 29 checks
     - +25.6 ps (+3,505.1 ps)
     - +10.0 ps
     - 21.7 mW
     - 0.18%
   * - ``ofi_stitch``
     - SIGNOFF PASS, 29 checks
     - +34.1 ps (+3,561.7 ps)
     - +10.4 ps
     - 13.2 mW
     - 0.15%
   * - ``ofi_top``
     - SIGNOFF PASS, 30 checks
     - +20.6 ps (+609.8 ps)
     - +15.1 ps
     - 102.3 mW
     - 0.76%
   * - ``ofi_slice_eco``
     - SIGNOFF PASS, 30 checks
     - +25.6 ps (+3,505.1 ps)
     - +10.9 ps
     - 21.6 mW
     - 0.18%
   * - ``ofi_top_eco``
     - SIGNOFF PASS, 31 checks
     - +20.6 ps (+609.4 ps)
     - +15.0 ps
     - 101.9 mW
     - 0.75%

Release 1.3's levels read the same figures as in run R6. Not run in E3:
``.ci/run`` alone on this revision, whose ``make ci`` now runs the five design checks side by side and
prints each step's time.
