Runs R1 and R2: release 1.2, power and area recovery
====================================================

Run R1 built revision 9553a99 from an empty build folder with ``make -j2
signoff SIGNOFF_MODE="--release --record"``. Every level was synthesised, laid
out and streamed to GDS in 6 minutes, and ``make checks`` ran on the layouts.
The sign-off command refused ``--release`` together with ``--record``:

.. code-block:: text

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the same layouts were then signed off in two runs of the command on each
level in turn: one with ``--record`` over the groups that give the main
figures (bench, size, placement, routing, power, slack, sdc, constrained and
exceptions), whose figures were committed to ``runs/signoff.csv``, and one
with ``--release``, every group with the release bars. The slice and the
stitch read SIGNOFF PASS. The top failed equivalence:

.. code-block:: text

    fail outputs: 1 of 168 outputs differ from the synthesised netlist: apb_prdata[4]
    fail registers: 7 of 1690 registers' next states differ from the synthesised netlist:
      u_collect.g_link[1].u_place.head[16], u_collect.g_link[1].u_place.second[16], ...
    fail macros: 1 of 773 macro inputs differ from the synthesised netlist: u_stitch/sx_tile[13]

and with it gatesim, power and ir, whose workload runs on the top's netlist
failed at the same beat. ``apb_prdata[4]`` was driven from the QN of
``apb_prdata[3]``. The top's chain order by clock leaf
(``flow/ofi_top/scan_leaves.tcl``) took each chain up again at the first pin
on the old last register's QN net that led to ``scan_out``. Where that pin was
the input of a repeater that also drove the register's functional loads, the
reconnection moved those loads to the chain's new last register. The script
now reconnects the scan_out port buffer itself. No check before sign-off
looks at function on the routed top: the flow's equivalence step covers the
placed slice only.

Run R2 is revision 6e1f46e with that fix: ``make final-ofi_top`` on R1's
build, which kept R1's partitions and laid the top out again, then ``make
checks`` and the two sign-off runs of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off, release bars
     - Setup func SS
     - Hold FF
     - Drop
     - Power
     - SLVT
     - Cells placed
   * - ofi_slice (R1)
     - SIGNOFF PASS, 29 checks
     - +30.9 ps
     - +2.3 ps
     - 0.18%
     - 21.6 mW
     - 7.1%
     - 34,426
   * - ofi_stitch (R1)
     - SIGNOFF PASS, 29 checks
     - +29.6 ps
     - +9.1 ps
     - 0.15%
     - 13.1 mW
     - 0.8%
     - 14,283
   * - ofi_top (R2)
     - SIGNOFF PASS, 30 checks
     - +39.1 ps
     - +11.5 ps
     - 0.75%
     - 101.5 mW with the partitions
     - 0.1%
     - 9,275

Shift-mode setup is +3,505 ps in the slice and +3,538 ps in the stitch. The
slice's mutants were caught 29 of 30 and 18 of 20 (survivors 24, 94 and 107),
the stitch's 29 of 30 and 17 of 20 (30, 92, 104 and 105), with 100% of lines
and 95.5% and 100% of branches covered. The top's mutants were caught 27 of
30 and 17 of 20 (survivors 2, 8, 21, 95, 99 and 103); several of them touch a
gate's reset or enable, which a gate that opens too often does not show.
Shift-mode setup at the top is +618.8 ps.

Function
--------

``make compare-ports`` compared every unit's ports at every edge of the 12
bench runs with the RTL of release 1.1 (revision aa1e49a): 1,546 ports of 448
instances were equal, with the new clock gates and ``scan_en`` inputs listed
and an unknown bit of release 1.1 (an SRAM's read data after a cycle without
a read) matching any value. ``make sim`` with the stale-read check bound into
every SRAM wrapper passed 12 of 12 runs. No proof of the release 1.2 RTL
against release 1.1's was run unit by unit with the equivalence checker.

Sign-off's equiv and rtl checks prove each level's routed netlist equal to
its synthesised netlist and to its RTL: the slice and the stitch in R1, the
top in R2.

Power
-----

``make power-breakdown`` on the sign-off outputs, in mW at SS on the bench
workload, P1 against R1:

.. list-table::
   :header-rows: 1

   * - Part
     - Slice P1
     - Slice R1
     - Stitch P1
     - Stitch R1
   * - SRAM clock pins
     - 14.385
     - 3.392
     - 11.987
     - 0.072
   * - SRAM leakage
     - 0.773
     - 0.773
     - 0.644
     - 0.644
   * - SRAM fixed estimates
     - 12.400
     - 12.400
     - 11.000
     - 11.000
   * - clock tree (buffers, gates, clock nets)
     - 1.633
     - 1.026
     - 1.332
     - 0.456
   * - register clock pins
     - 3.048
     - 1.544
     - 2.876
     - 0.605
   * - other sequential
     - 0.387
     - 0.404
     - 0.079
     - 0.104
   * - combinational
     - 2.093
     - 1.930
     - 0.258
     - 0.214
   * - logic leakage, LVT, RVT, SLVT
     - 0.070, 0.036, 0.219
     - 0.038, 0.047, 0.163
     - 0.009, 0.026, 0.023
     - 0.003, 0.027, 0.008
   * - total (sign-off ``power_mw``)
     - 34.943
     - 21.566
     - 28.182
     - 13.097

The SRAM gates took 11.0 mW from each slice and 11.9 mW from the stitch, as
the plan derived. The register gates and the shorter trees behind them took
2.1 mW from each slice and 3.1 mW from the stitch, against the plan's 2.2
and 2.9 mW. The slice's combinational power fell less than its cells rose
(5,212 data buffers and delay cells against 2,421), since most of the new
ones are hold buffers on paths that switch rarely.

The top's sign-off figure, the block on the workload with the
specification's SRAM estimates, is 101.5 mW in R2 against 170.2 mW in P1,
within the release's 135 mW and the plan's expected 102.6 mW.

Clock gates
-----------

``make gating GATING_STAGE=final`` on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops
     - Behind a gate, P1
     - Behind a gate, R1
   * - slice
     - 4,693
     - 1,169 (24.9%)
     - 3,386 (72.2%)
   * - stitch
     - 3,610
     - 0
     - 2,883 (79.9%)
   * - top
     - 1,690
     - 0
     - 0

The slice has 66 gates and the stitch 58, six and five of them in front of
the SRAMs. The top's registers stay ungated (the plan's Power section gives
the trial that decided it).

The top's added cells
---------------------

``scripts/added_cells.py`` on the routed top of R2, taps and end caps aside:

.. list-table::
   :header-rows: 1

   * - Kind
     - P1
     - R2
   * - design repair (the ``dl_`` repeaters included)
     - 1,928
     - 1,677
   * - setup repair
     - 1,890
     - 809
   * - hold repair
     - 843
     - 643
   * - port buffers
     - 396
     - 382
   * - clock tree
     - 110
     - 111
   * - scan buffers
     - 11
     - 18
   * - all
     - 5,178
     - 3,640

R2's top is 40 cells over the release's 3,600. R1's top, the same layout but
for the chain order, took 3,512, and the trials before it 3,263 with the
top's RTL of release 1.1 and 4,288 with its registers gated. The ``dl_`` links
take 635 cells summed over the slices they serve, against 2,243. The recovery
stage took 236 hold buffers out of 879 and routed 201 nets again. The top
strip (``make strip``) holds 1,213.3 um2 of cells on 7,663.4 um2 of rows,
15.8%, against 16.5% (1,260.7 um2) in run P1.

.. image:: images/ofi_top_buffers_p1.png
   :width: 600
   :alt: routed top of run P1, link repeaters red, hold buffers blue

.. image:: images/ofi_top_buffers_r2.png
   :width: 600
   :alt: routed top of run R2, link repeaters red, hold buffers blue

The pictures (``make buffer-picture``) show the routed top of runs P1 and R2
without the supply grid: the ``dl_`` repeaters and the flow's other long-wire
buffers (``wire*``, 73 in P1 and 414 in R2) in red, the hold buffers (843 and
643) in blue. In R2 the repeaters stand in the strip's lowest row above each
slice column and in the channel above the lower slices.

Threshold voltage and size
--------------------------

The recovery stage after routing (``recover.txt`` of each level), standard
cells only, leakage at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT before
     - SLVT after
     - Leakage before
     - Leakage after
     - Smaller cells
     - Setup after (flow)
   * - slice
     - 5,379 (15.6%)
     - 2,437 (7.1%)
     - 378.1 uW
     - 214.6 uW
     - 0 (trial undone)
     - 25.0 ps
   * - stitch
     - 383 (2.7%)
     - 115 (0.8%)
     - 57.9 uW
     - 37.9 uW
     - 836
     - 25.0 ps
   * - top (R2)
     - 434 (4.7%)
     - 13 (0.1%)
     - 50.4 uW
     - 18.5 uW
     - 0 (trial undone)
     - 41.5 ps

The size trials of the slice and of R2's top were undone because an end
came out worse after their nets were routed again.

Project checks
--------------

``make checks`` on R1's layouts passed 9 of 10, and on R2's 10 of 10:

* scan shift through every chain, reset from all-X (18 of 18 outputs known),
  29 layout targets, among them the sweep loop (+25.4 ps in two cycles) and
  the dispatch's far path (+348.0 ps);
* flat timing with no negative slack in either mode at SS or FF. In R2
  ``clk`` setup is +5.6 ps at SS, and hold +26.3 ps at SS and +4.1 ps at FF,
  from a stream input to the dispatch's ingress register, which the top's
  own sign-off reads at +11.5 ps or more, since flat timing takes the ports'
  reference register from every level. ``pclk`` hold is +13.7 ps at FF;
* the frozen budgets: in R1 two of 1,104 sides failed,

.. code-block:: text

    u_slice2/cfg_fit_thresh[11] -max func SS outside 772.6 ps against 765 ps (-7.6 ps)
    u_slice3/cl_data[17] -max func SS outside 670.1 ps against 665 ps (-5.1 ps)

  and in R2 every side met its budget, the narrowest ``u_slice2/cl_data[29]``
  with +0.0 ps outside. The top's layout bounds the ``dl_`` links and leaves
  the ``cfg_`` and ``cl_`` links free, so these sides pass or fail by a few ps
  from one top layout to the next.

Flat timing found 271 drivers without parasitics, every one an output that
drives nothing: in each slice 33 full adders' unused ``CON`` and 26 dead
inverters, in the stitch 8 ``CON`` and 15 dead inverters, at the top 12
``CON``. The top's 29 dead buffers of run P1 are gone with its layout.

Attempts on the slice's hold
----------------------------

The slice's registers behind gates moved its setup and hold against the
layout's repair. Three layouts of the slice, with the release RTL:

.. list-table::
   :header-rows: 1

   * - Repair aims (setup, hold)
     - Flow after routing (setup, FF hold)
     - Sign-off (setup SS, hold FF)
     - Cells
   * - 0 ps, 10 ps (the release 1.1 settings)
     - +15.7 ps before recovery, +9.4 ps
     - not run; setup short of the release's 20 ps
     - 33,632
   * - 25 ps, 15 ps (run R1)
     - +25.0 ps, +6.8 ps
     - +30.9 ps, +2.3 ps
     - 34,426
   * - 25 ps, 20 ps (a trial after R1)
     - +24.9 ps, +7.7 ps
     - +31.3 ps, +4.9 ps
     - 35,310

Every layout meets sign-off's own bar of no negative slack, but none reaches
the release's +5 ps of hold at FF. The flow reads the slice's fast-corner hold
3 to 5 ps above sign-off once the registers stand behind gates, and each
5 ps more of repair margin buys about 2.5 ps at sign-off for some 900 more
cells. The third layout came after R1's sign-off had started and was not
signed off in full.

CI
--

``make ci`` at revision 7152011, alone on the machine, passed 12 of 12 steps
in 19 minutes 34 seconds of wall time (75 minutes of processor time).
