Run E2: trials of release 1.3.1's ECO on release 1.3's layouts
===============================================================

Run E2 ran the ECO stage (``make final-ofi_slice_eco``, ``make
final-ofi_top_eco``) on a copy of run R6's build folder, whose layouts a clean
build of revision 9a09068 later gave again byte for byte (run E3), while the
mapping was found. Slacks marked "estimate" are the stage's own report on
placement estimates at the slow corner; those marked "extracted" come from
the timer with the level's final SPEF at the slow corner alone, which reads
the release slice's ``seed_rd`` path 26 ps below sign-off (52.7 ps against
sign-off's 79.0 ps in run R6).

Cone search
-----------

On the slice the search of release 1.1 had not ended after four minutes: it
enumerated every cone of up to 28 boundary bits and simulated each end
afresh. With 20 bits and the random rounds' net values kept from end to end
it takes under a minute. It found ``seed_rd`` alone changed on the slice and
``apb_prdata[1:0]`` at the top, and it stopped on five registers,
``u_lanes.held_list[12:8]``, that the patched slice's synthesis drops as
unread (eco/README.rst). Such registers are now listed, not failed.

Slice mapping
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares
     - ``seed_rd`` setup
     - Cause
   * - 1: OR2 and OA21 of the cluster nearest ``seed_rd`` (``c12``), at its D
     - 2
     - -39.7 ps estimate (62.8 before)
     - ``exp[1]`` taken from a lone ``INVx1`` that then drove 24.7 fF over
       85 um (385 ps slew, 181 ps), and the OR2 after it (135 ps)
   * - 2: OR2 and AO21 (as an OR) next to ``read_exp`` (``c07``), AND2 of
       ``c12`` at ``seed_rd``'s D
     - 3
     - -0.1 ps extracted (52.7 before)
     - the AND2 sat behind the ``OA211`` on ``seed_rd``'s tightest path (43 ps)
   * - 3: NOR2 and NAND2 of ``c07`` on ``!exp[1]``, AND2 of ``c12`` into
       the ``OA211``'s B input
     - 3
     - 52.4 ps extracted on ``seed_rd``'s unchanged tightest path, 63.1 ps through
       the spares
     - kept

Part of the first trial's report::

  slack u_lanes.g_lane\[0\].u_fit.seed_rd$_SDFF_PP0_/D setup and hold before 62.8 48.5 after -39.7 76.4
       2   24.7  384.7  180.8 1169.1 ^ rebuffer3990/Y (INVx1_ASAP7_75t_R)
       1    1.3   29.6  134.6 1303.8 ^ spare_rest_c12_or2_1/Y (OR2x2_ASAP7_75t_R)

The third mapping is eco/README.rst's. Its stage report::

  seed_rd's OA211 _52365_: B slack 98.1, C slack 62.8, gated at B
  summary spares 3 added 0 removed 0 changed 0 rerouted 9

Top mapping
-----------

``find_nets.py`` found one net for each function (``load`` ``_02243_``,
``upper`` ``_02269_``, ``lower`` ``_02265_``). The four spares came from the
APB cluster ``c00``, 4.0 to 10.7 um from the registers that they join::

  slack u_apb_regs.apb_prdata\[0\]$_DFF_P_/D setup and hold before 948.7 63.3 after 888.4 87.0
  slack u_apb_regs.apb_prdata\[1\]$_DFF_P_/D setup and hold before 954.7 71.1 after 878.4 85.7
  summary spares 4 added 0 removed 0 changed 0 rerouted 10

Sign-off trials
---------------

Sign-off of the slice's ECO (without ``--release``) passed ``frozen`` (no
change of the base layers, pins, pin order, outline, ports or clock tree),
``equiv``, ``rtl``, ``slack`` (setup +25.6 ps, hold +10.9 ps), ``drc`` and
``lvs``, with 0 cells added, removed, resized or moved and 9 nets routed
again. It failed on three things of the configuration: the bench had 13
runs where sign-off takes 12, so ``fit_cutoff`` moved to an
``[[extra_bench]]``; ``power.workload`` named the run without its case
folder, so power, drop and the power goal did not run; and
``runs/signoff.csv`` had no rows yet. A second run of ``design``, ``bench``,
``power`` and ``goals`` after the fix passed ``design`` and ``bench``.

The equivalence checker gave no answer on the routed slice after the ECO (no
relation between the registers within 600 s), as on the whole slice in run
V1, so ``make signoff`` runs it at the top alone.

Not run in E2: the release bars, ``make checks-eco`` and the hand-off; run E3
does these.
