Run R3: hold at the fast corner as sign-off reads it
=====================================================

Run R1 left two of release 1.2's hold targets open: the slice's hold at FF
(+2.3 ps in sign-off against +5 ps) and flat timing's ``clk`` hold at FF
(+4.1 ps in run R2). Run R3 is the layouts that followed on R1's build with
the hold ECO of revision 3c935a2 and the trials of the top after it. The
release run on the result is R4 (``runs/R4-release.rst``).

Cause
-----

Sign-off's worst slice path ran from ``dl_data[24]`` into the edge-cost
SRAM's write data:

.. code-block:: text

    sign-off, FF          reference clock 129.8   data arrival 257.6   slack   2.3 ps
    flow, FF alone        reference clock 130.5   data arrival 260.1   slack   5.3 ps
    flow, both corners                                                 slack   6.8 ps

The flow repaired hold with both corners loaded. There a port counts from
the register whose clock arrival lies nearest the mean at both corners,
while sign-off takes the register nearest the fast corner's own mean, one
corner a session. With the fast corner alone the flow read the path 3.0 ps
above sign-off: 0.7 ps of reference clock, and the rest from the input
buffer's and the AO32's delays on the extracted wires (17.6 against 16.7 ps
and 30.5 against 29.7 ps). The next end, ``wd_in[30]``, read 6.6 against
3.6 ps.

Flat timing counts the top's ports from the register nearest the mean of
every level's registers. At FF the partitions' registers arrive well before
the top's own, so the stream inputs read less hold there than in the top's
own sign-off: ``s_edge_tdata[121]`` into the dispatch read +4.1 ps flat and
+19.0 ps in R2's sign-off.

Fix
---

Every level's recovery stage ends with a hold ECO
(``flow/common/hold_eco.tcl``, the plan's Hold at the fast corner). It lists
the ends under 10 ps with the fast corner alone, reads their setup with the
slow corner alone, and puts ``BUFx2`` cells in front of them with both
corners loaded, each judged by the hold it adds and the setup it takes. At
the top it also runs flat timing at FF and takes the top's ends under 7 ps.

On R1's routed slice the ECO found three ends and put one cell in front of
each:

.. code-block:: text

    fast corner alone: hold 5.3 ps, 3 ends under 10.0 ps
    u_edge_ram.u_macro/wd_in[24]: 4.68 ps short, 10.86 ps gained
    u_edge_ram.u_macro/wd_in[30]: 3.42 ps short, 11.06 ps gained
    u_edge_ram.u_macro/wd_in[11]: 2.08 ps short, 14.44 ps gained
    fast corner alone: hold 10.2 ps, 0 ends under 10.0 ps

The stitch took three cells on scan inputs (9.2 to 10.3 ps). The top, laid
out again on the new partitions' views, had no end under either target: its
own FF hold read +15.2 ps and flat timing +10.3 ps.

``make checks`` on R3's layouts passed 9 of 10. Flat timing read +25.0 ps
of setup at SS and +10.3 ps of hold at FF on ``clk``. The budget check
failed two sides that the top's layout leaves free:

.. code-block:: text

    u_slice3/cfg_fit_thresh[3] -max func SS outside 816.4 ps against 765 ps (-51.4 ps)
    u_slice3/cl_data[0] -max func SS outside 675.4 ps against 665 ps (-10.4 ps)

Trials of the top
-----------------

Each trial laid the top out again from its floorplan on R3's partitions;
its cells are counted by ``scripts/added_cells.py`` without taps and end
caps.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Hold buffers (on partition paths)
     - Hold ECO cells
     - Added cells
     - Budget check
   * - R3: ``dl_`` links bounded, hold repair with 20 ps
     - 601 (46)
     - 0
     - 3,360
     - 2 sides over (above)
   * - also ``cfg_``, ``rst_n`` and ``cl_ready`` bounded at their pins, and
       ``cl_`` from their pins
     - 1,362 (484)
     - 128
     - 4,051
     - not run
   * - also ``cfg_``, ``rst_n`` and ``cl_ready`` bounded at their pins, and
       ``cl_`` through their pins
     - 1,614 (632)
     - 134
     - 4,358
     - 22 sides over, all ``cl_`` ``-min`` (worst -63.1 ps)
   * - inputs bounded at their pins only
     - 1,953 (654)
     - 201
     - 4,476
     - 12 sides over (``cfg_fit_thresh[10]`` by 52.5 ps, ``cl_`` ``-min``)
   * - ``cl_`` bounded through their pins only
     - 3,296 (976)
     - 257
     - not counted
     - not run
   * - R3's constraints, the tree builder's skew limited to 40 ps
     - 3,069 (902)
     - 555
     - not counted
     - not run
   * - R3's constraints, hold repair with 10 ps
     - 479 (45)
     - 0
     - 3,197
     - 2 sides over (``cl_data[8]`` by 55.8 ps, ``cl_data[29]`` by 23.9 ps)

Every bound on the slices' other links took the top's hold buffers on
partition paths up by an order of magnitude. In the layout with every bound,
a slice's registers were clocked about 270 ps into the tree at FF (its clock pin at about 130 ps, and
142 ps inside the slice in its own sign-off) and the top's registers at 330
to 340 ps, so a link that the repair makes faster needs hold padding there.
A bound from an output pin also starts its paths at that pin, with no
clock, which the hold repair then padded. A bound at an input pin takes
the view's setup on top, and the views' setup at ``cfg_fit_thresh`` is
-63.5 ps, so the bound held the path to 758 ps rather than 695 ps. The
limit on the tree's skew gave a tree that met it only by delaying most of
the top.

The top keeps R3's constraints and repairs hold with 10 ps (revision
ac9f8fb): the ECO after routing now mends what routing takes from hold,
which the 20 ps had covered. The ``cfg_`` and ``cl_`` links stay free in the
layout and pass or fail the budget check by the layout, as in runs R1 and
R2.
