Runs R4 and R5: release 1.2 with the hold and budget ECOs
=========================================================

Run R4 built revision ac9f8fb from an empty build folder with ``make -j2
signoff SIGNOFF_FULL_JOBS=8``, which records the main figures, and every
level was laid out in 10 minutes. The slice and the stitch came out as in
run R3, cell for cell, and read SIGNOFF PASS. The top failed one check:

.. code-block:: text

    fail port_skew/func/SS/clk: 0.065848 ns (at most 0.0561), u_dispatch.dl_data[48]$_DFF_P_/CLK at 0.4477, mean 0.5136; 136 of 377 port registers over

The ingress registers had climbed two buffers up the top's tree, which in
this layout put their clock 65.8 ps ahead of the mean, against sign-off's
bar of 5% of the period. ``ingress_clock.tcl`` now lets a register climb
only while its clock stays 40 ps or less ahead of the mean on estimated
wires (revision 12c3b3c). Every one of the 142 then climbed one buffer.
The budget check on that layout failed two sides by a few ps
(``u_slice3/rst_n`` by 4.6 ps and ``u_slice3/cl_data[0]`` by 2.9 ps), and
the top's recovery stage got the budget ECO of revision c735e95 (the plan's
Hold at the fast corner).

Run R5 is revision 8943821, whose layout scripts are those of revision c735e95: the top laid out again on R4's build with ``make
final-ofi_top``, which also ran the partitions' recovery stage again for
its changed script and gave the same DEF, then the top's sign-off with
``--record`` and ``make checks``. The release runs of every level followed
on the same layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, release bars
     - Setup SS (shift)
     - Hold FF
     - Power
     - Drop
     - SLVT
     - Mutants
   * - ofi_slice (R4)
     - SIGNOFF PASS, 29 checks
     - +30.9 ps (+3,505 ps)
     - +8.1 ps
     - 21.6 mW
     - 0.18%
     - 7.1%
     - 29 of 30, 18 of 20
   * - ofi_stitch (R4)
     - SIGNOFF PASS, 29 checks
     - +29.6 ps (+3,538 ps)
     - +10.1 ps
     - 13.1 mW
     - 0.15%
     - 0.8%
     - 29 of 30, 17 of 20
   * - ofi_top (R5)
     - SIGNOFF PASS, 30 checks
     - +72.9 ps (+628.3 ps)
     - +9.3 ps
     - 101.5 mW with the partitions
     - 0.75%
     - 0.8%
     - 27 of 30, 17 of 20

The ECOs of the recovery stage, from ``build/flow_runs.txt``:

.. code-block:: text

    ofi_slice  hold ECO added 3 cells of BUFx2_ASAP7_75t_R in front of 3 ends, then fast corner alone: hold 10.2 ps
    ofi_stitch hold ECO added 3 cells of BUFx2_ASAP7_75t_R in front of 3 ends, then fast corner alone: hold 10.3 ps
    ofi_top    budget: 4 links bounded, 254 cells new or resized, 0 still over their bound on estimated wires,
               hold ECO no ends under the target, then fast corner alone: hold 11.0 ps
               slow corner alone: setup 63.4 ps flat timing, fast corner: setup 286.8 hold 7.2

``make checks`` on R5's layouts passed 10 of 10:

.. code-block:: text

    check-flat: PASS flat timing: 4 of 4 mode and corner runs without negative slack
      func SS clk setup +25.0 ps, hold +32.3 ps; func FF clk hold +7.2 ps; pclk hold +13.9 ps at FF
    check-targets: PASS targets: 29 met, 0 missed
    check-budgets: PASS frozen budgets: 1104 sides within budget in 4 flat runs, worst outside +22.1 ps
      (u_slice1/cl_last -min func FF), inside +15.3 ps (u_slice0/scan_in[0] -min func FF)

The sweep loop closes with 25.4 ps of slack in one cycle and the dispatch's
far path (``u_dispatch.dl_valid[2]`` to ``u_slice2``'s seed SRAM) arrives
738.0 ps after its clock, with 319.1 ps of slack. The top's routed netlist
was proved equal to its RTL, the partitions as black boxes, before its
sign-off (``make equivalence-ofi_top``).

The top's added cells
---------------------

``scripts/added_cells.py`` on R5's routed top, taps and end caps aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - P1
     - R2
     - R5
   * - design repair (the ``dl_`` repeaters included)
     - 1,928
     - 1,677
     - 1,708
   * - setup repair, the budget ECO included
     - 1,890
     - 809
     - 819
   * - hold repair
     - 843
     - 643
     - 337
   * - port buffers
     - 396
     - 382
     - 384
   * - clock tree
     - 110
     - 111
     - 118
   * - scan buffers
     - 11
     - 18
     - 18
   * - hold ECO
     - 
     - 
     - 0
   * - all
     - 5,178
     - 3,640
     - 3,384

The hold repair with 10 ps instead of 20 ps took most of the difference: 641
hold buffers at the recovery stage, of which it took out 304. The top strip
(``make strip``) holds 1,192.8 um2 of cells on 7,663.4 um2 of rows, 15.6%.
The picture shows R5's routed top without the supply grid, the ``dl_``
repeaters and other long-wire buffers (413) in red and the hold buffers (337)
in blue (``make buffer-picture``).

.. image:: images/ofi_top_buffers_r5.png
   :width: 600
   :alt: routed top of run R5, link repeaters red, hold buffers blue

Not run
-------

The partitions' release runs came after R5's layout, so that the top's
``levels`` check found their GDS judged by runs of their own: R5's first
sign-off of the top, made before them, failed only that check, since the
partitions' final stage had written their GDS again. A release run leaves
every extra bench out of its mutant check, so top mutant 2, which
``tb/ofi_frame_tb.sv`` catches, and stitch mutant 30, which the stitch's own
bench catches, survive there again. The draw is R2's, so the other survivors
are those of run M2: the slice's 24, 94 and 107, the stitch's 92, 104 and
105, and the top's 8, 21, 95, 99 and 103, proved or open as M2 gives them.

``make handoff`` at revision b5985ff wrote the kit of 33 files from these
layouts, with flat timing and the budget report run again. The power
breakdown (``make power-breakdown``), ``make activity`` and ``make
compare-ports`` were not run again on these layouts, since the RTL is that
of runs R1 and V1. The slice with two fit lanes was not built.

CI
--

``make ci`` at revision fafb805, in a clean clone with its own build folder
while ``make handoff`` ran beside it for a minute, passed 13 of 13 steps in
16 minutes 50 seconds of wall time (66 minutes of processor time). The new
step ``bench-mutants`` runs the frame bench on the RTL and on top mutant 2.
