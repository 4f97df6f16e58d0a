Run SC1: spare cells in every level
===================================

Run SC1 laid every level out with the spare cell stage (the plan's Spare
cells) on the scripts of this release, in one build folder, level by level
with ``make views-ofi_slice views-ofi_stitch`` and ``make final-ofi_top``,
and ran the project's checks and some of sign-off's checks of the top on
the result. The release's own figures come from the release run (run R6).

Insertion
---------

The first layouts clocked the spare flip-flops from the tree builder, which
took them as sinks like any register. The slice's view then gave a latest
clock insertion of 394.8 ps at SS against release 1.2's 355.6 ps, and the
top's tree, which balances the partitions from their views, spread its
partition pins further. The cover also piled 20 clusters at the top's strip
above the collection registers of ``u_slice3``'s link, which stand in the
channel between the slice pairs, since each new cluster brought the farthest
register a few um nearer:

.. code-block:: text

    region rest registers 1579 clusters 23 farthest 153.888 um
    miss: register u_collect.g_link\[3\].u_link.hold_data\[0\]$_DFFE_PP_ of region rest lies 151.8 um from the nearest and2

Two changes followed. The spare flip-flops are now off the clock while the
tree is built and join their nearest leaf afterwards, which took the
slice's latest insertion to 371.0 ps. A register that no allowed site
brings within its region's spacing is dropped from the cover and listed, so
the top has four clusters and 27 registers in the channel are listed as out
of reach. The reach itself was derived again after the plan's review (its
findings SP1 to SP9), with each spare's own delay and each region's slack.

.. code-block:: text

    spares ofi_slice: 400 spare cells and 48 ties in 16 clusters, 61.8 um2, 1.15% of the level's 34790 other cells
    spares ofi_stitch: 186 spare cells and 18 ties in 6 clusters, 32.1 um2, 1.34% of the level's 13867 other cells
    spares ofi_top: 209 spare cells and 12 ties in 4 clusters, 26.8 um2, 2.09% of the level's 9983 other cells
      region rest: 27 registers in a keep-out beyond reach, up to 190.0 um, such as u_collect.g_link\[3\].u_link.hold_data\[0\]$_DFFE_PP_

The partitions
--------------

The same scripts without the spare stage (the stage's one line left out of
the placement hook) gave the figures before. The flow's own figures at the
end of its recovery stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, before and after
     - Utilization
     - Setup SS
     - Hold FF, level alone
   * - slice
     - 34,687 and 35,238
     - 53.0% and 53.3%
     - +24.9 and +25.0 ps
     - +10.9 and +12.6 ps
   * - stitch
     - 14,562 and 14,071
     - 52.6% and 52.4%
     - +25.4 and +25.6 ps
     - +11.0 and +11.0 ps

The stitch came out with fewer cells than without the spares, since its
clock tree and repairs differ from the first cell moved.

The top
-------

The top was laid out differently from release 1.2 in every trial, spares or
not: the scan swap's open SI pins until the chains are stitched (run D1)
and the partitions' new views change the timing-driven placement, and its
first placement read -371.8 ps to -383.6 ps at ``u_slice2/dl_valid``
against release 1.2's -97.5 ps. Without the spare stage the top took 2,434
hold buffers and 476 more from the hold ECO, and flat timing then read
-19.9 ps of hold at FF. Each trial below laid the top out again on the same
partitions:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers kept, hold ECO
     - Flat hold FF after the ECO
     - Flat setup SS
     - Port skew at sign-off
     - Cells added
   * - spares, scripts of release 1.2
     - 784, 478
     - +4.9 ps
     - -25.6 ps
     - 60.0 ps, 14 over
     - 4,144
   * - one BUFx2 before every partition's clock pin
     - 825, 239
     - +7.2 ps
     - -21.4 ps
     - 62.2 ps, 121 over
     - 3,920
   * - the same, ingress registers one level up at most
     - 904, 299
     - +6.3 ps
     -
     - 58.5 ps, 2 over
     -
   * - egress registers up the tree as well
     - 957, 344
     - +1.2 ps
     -
     -
     -
   * - the same with the partition buffers
     - 754, 191
     - +7.1 ps
     - -17.7 ps
     -
     - 3,895
   * - partition buffers, ingress registers left on their leaves, and the
       hold ECO on the ``-min`` budget sides
     - 1,105, 278
     - +7.4 ps
     - -6.8 ps
     - PASS
     - 4,292
   * - the same, and the budget ECO on the top's outputs (the release's
       scripts)
     - 1,105, 276
     - +7.0 ps
     - +18.6 ps
     - PASS
     - 4,290

The ingress registers had climbed the tree for the stream inputs' hold,
but on this tree even one level put them further ahead of the mean than
sign-off's 56.1 ps. The egress registers are clocked about 110 ps after the
partitions' registers at SS, at the strip's far end from the clock's root,
and their outputs to ``scan_out`` in func mode read the flat setup miss.
Climbing did not bring them earlier.

The budget check then failed the ``-min`` outside side of ``cl_last`` and
``cl_data[10]`` of some slices by 1.4 to 19.6 ps in every trial, since the
budget ECO read only the ``-max`` sides. The hold ECO now also takes the
top's ends of every link that flat timing at SS or FF reads short of its
``-min`` outside budget, or within 5 ps of it, and gives them what the link
lacks.

Flat timing still read -6.8 ps of setup at SS in func mode from
``u_egress`` to ``scan_out[4]``: the chains' top segments end on egress
registers, whose clock comes late, and the path runs to the west edge. The
budget ECO now also takes the top's own outputs that flat timing at SS reads
under 5 ps, and bounds them as it bounds the links. It bounded
``scan_out[4]``, ``[6]`` and ``[7]`` and ``u_slice3/cl_data[8]`` and changed
9 cells. On that layout:

.. code-block:: text

    PASS flat timing: 4 of 4 mode and corner runs without negative slack
      func SS worst setup 18.6 ps, hold 21.2 ps; func FF worst setup 268.4 ps, hold 7.0 ps
    PASS frozen budgets: 1104 sides within budget in 4 flat runs, worst outside +9.1 ps
      (u_slice3/cfg_fit_thresh[23] -max func SS), inside +0.2 ps (u_stitch/scan_out[6] -min func FF)
    figures: setup_slack_ns=0.040388 hold_slack_ns=0.016374 (sign-off's timing checks of the top)

The top's hold buffers stay well above release 1.2's 337, so its added
cells (4,290) miss the release's 3,600. The egress registers' late clock
takes most of them, and the trials above did not bring it earlier.

The stitch's electrical check
-----------------------------

A first release run at revision 1909fdd signed the slice off, and then
failed the stitch on one electrical item:

.. code-block:: text

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[4], scan_in[5]

The scan stitch puts a buffer at every scan port, and setup repair after the
tree took three of the stitch's out (8 after placement, 5 after the tree).
The buffers are now dont_touch, and the top's chain reordering lifts that
for its one reconnection of the port buffer. The stitch laid out again then
failed on a hold buffer that drives one address bit of the four
``fakeram_256x128``, at 320.3 ps against the kit's 320 ps slew limit, which
the flow had read under it. The recovery stage now gives every driver that
it reads over 310 ps the lower threshold voltage where setup and hold allow:
10 in the stitch, none in the slice or at the top. Sign-off's electrical
check of the stitch then passed, 13 of 13. The run was stopped after the
stitch, and the release run R6 started again from the fixed revision.

These two changes moved the layouts once more. The spare report on them:

.. code-block:: text

    spares ofi_slice: 400 spare cells and 48 ties in 16 clusters, 61.8 um2, 1.17% of the level's 34188 other cells
    spares ofi_stitch: 186 spare cells and 18 ties in 6 clusters, 32.1 um2, 1.34% of the level's 13855 other cells
    spares ofi_top: 181 spare cells and 9 ties in 3 clusters, 22.0 um2, 1.85% of the level's 9772 other cells
      region rest: 26 registers in a keep-out beyond reach, up to 192.2 um

On them, before the stitch's slew change, ``make checks`` passed 12 of
12, and sign-off's timing checks of the top passed with +20.6 ps of setup
and +15.1 ps of hold. The top added 4,027 cells.

The layouts of run R6, which came out as these cell for cell, with their
spare cells in red (``make spare-pictures``): the slice, the stitch and the
top with its signal wires and without its supply grid.

.. image:: ../doc/images/ofi_slice_spares.png
   :width: 480
   :alt: routed slice with its 16 spare clusters

.. image:: ../doc/images/ofi_stitch_spares.png
   :width: 120
   :alt: routed stitch with its 6 spare clusters

.. image:: ../doc/images/ofi_top_spares.png
   :width: 480
   :alt: routed top with its 3 spare clusters in the strip

Not checked here
----------------

Sign-off ran only its logic checks and its timing checks of the top on
these layouts, and ``make checks`` ran on the layouts before the last budget
ECO change (11 of 12, flat timing failing), then flat timing and the budget
check alone on the last. The whole sign-off of every level is the release
run's.
