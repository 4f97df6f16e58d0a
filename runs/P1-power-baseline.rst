Run P1: power of release 1.1 folded into the sources
=====================================================

Run P1 is one ``make -j2 signoff`` of revision aa1e49a from an empty build
folder: release 1.1 with the IRQ_STATUS change folded into the RTL, model and
bench, built through the unchanged flow. It took 62 minutes. Every level read
SIGNOFF PASS, and ``make checks`` passed 9 of its 10 checks, so the run ended
with exit 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup func SS
     - Hold FF
     - Drop
     - Power
     - Cells placed
   * - ofi_slice
     - SIGNOFF PASS, 28 checks
     - +25.9 ps
     - +9.6 ps
     - 0.33%
     - 34.9 mW
     - 31,456
   * - ofi_stitch
     - SIGNOFF PASS, 28 checks
     - +78.0 ps
     - +8.1 ps
     - 0.44%
     - 28.2 mW
     - 16,814
   * - ofi_top
     - SIGNOFF PASS, 29 checks
     - +35.7 ps
     - +13.9 ps
     - 1.22%
     - 170.2 mW
     - 10,873

The partitions came out as in release 1.0, since their sources did not change.
The top was synthesised again with the new register and placed anew, and its
setup fell from +63.6 to +35.7 ps.

Frozen budgets
--------------

The budget check found two sides of the ``cl_`` links over budget:

.. code-block:: text

    check-budgets: FAIL frozen budgets: 2 of 1104 sides over budget:
      u_slice3/cl_data[24] -max func SS outside 717.6 ps against 665 ps (-52.6 ps);
      u_slice2/cl_data[29] -max func SS outside 668.0 ps against 665 ps (-3.0 ps)

Flat timing met these paths with over 300 ps to spare, so the block works,
but the top used more of the cycle than its share. The top's layout bounds
the delay of the ``dl_`` links to their budgets and leaves the ``cl_`` links
free, so its timer saw the slack that the slice's view leaves inside and
spent it on the lower slices' return path. Release 1.2 bounds the ``cl_``
links in the top's layout constraints as well.

Where the power goes
--------------------

``make power-breakdown`` split each level's sign-off power on the bench
workload (``runs/P1-power-breakdown.rst`` holds the whole table). Figures are
mW at SS.

.. list-table::
   :header-rows: 1

   * - Part
     - Slice
     - Stitch
     - Top, own cells
     - Block
   * - SRAM clock pins
     - 14.385
     - 11.987
     - 0
     - 69.527
   * - SRAM leakage
     - 0.773
     - 0.644
     - 0
     - 3.738
   * - SRAM fixed estimates
     - 12.400
     - 11.000
     - 0
     - 60.600
   * - SRAM other pins and read data
     - 0.224
     - 0.004
     - 0
     - 0.900
   * - clock tree (buffers, gates, clock nets)
     - 1.633
     - 1.332
     - 0.736
     - 8.601
   * - register clock pins
     - 3.048
     - 2.876
     - 1.250
     - 16.319
   * - other sequential
     - 0.387
     - 0.079
     - 0.042
     - 1.669
   * - combinational
     - 2.093
     - 0.258
     - 0.198
     - 8.827
   * - logic leakage, LVT
     - 0.070
     - 0.009
     - 0.010
     - 0.301
   * - logic leakage, RVT
     - 0.036
     - 0.026
     - 0.018
     - 0.190
   * - logic leakage, SLVT
     - 0.219
     - 0.023
     - 0.061
     - 0.961
   * - total (sign-off ``power_mw``)
     - 34.943
     - 28.182
     - 2.225
     - 170.180

The leakage rows are part of the rows above them. The SRAMs' Liberty power
and the fixed estimates make 134.8 of the 170.2 mW. Of the logic's 35.4 mW,
the clock reaches 24.9 mW: 16.3 mW in the flip-flops' clock pins and 8.6 mW in
the tree and its nets. Leakage is 1.5 mW of the logic, two thirds of it in
SLVT cells.

Activity on the workload
------------------------

``make activity`` ran the bench's workload (91,921 ``clk`` cycles out of
reset) and counted, for each SRAM, the cycles with ``ce_in`` high, and for
each register, the edges at which it took a new value.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Cycles with ``ce_in`` high
   * - slice list banks, 16
     - 20.4% to 20.9%
   * - slice edge costs, 4
     - 28.4%
   * - slice seeds, 4
     - 30.5%, 33.2%, 33.0%, 23.4% (``u_slice0`` to ``u_slice3``)
   * - stitch bottom overlap, 4
     - 0.20%
   * - stitch right overlap
     - 2.20%

.. list-table::
   :header-rows: 1

   * - Level
     - Flip-flops
     - Behind a gate
     - In groups of 3 or more that change in under half the cycles, ungated
   * - top
     - 1,690
     - 0
     - 1,589 in 68 groups
   * - slice, four copies
     - 18,772
     - 4,676
     - 12,924 in 383 groups
   * - stitch
     - 3,610
     - 0
     - 3,579 in 31 groups

Weighted by their flip-flops, the registers change at 5.3% of the edges in
the top, 16.8% in the slices and 8.7% in the stitch. The largest groups are
the stitch's two row buffers (1,024 flip-flops each, 18.7% and 0.75%), the
slices' drain rings (256 each, 1.2% to 1.7%) and the dispatch's link register
(128, 5.2%).

Drivers without parasitics
--------------------------

Flat timing reported 283 drivers without parasitics, the same in every mode
and corner. Listed by the flat timing script (``flat_*.unannotated.txt``),
every one of them is an output that drives no load, so its net has no wire and
the SPEF no entry for it. They cost no timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs
     - Cells
   * - slice, each copy
     - 50
     - 35 full adders whose inverted carry (``CON``) is unused, 8 inverters
       from synthesis and 7 from setup repair (``rebuffer*``) that drive
       nothing
   * - stitch
     - 42
     - 34 inverters from setup repair and 7 from synthesis that drive
       nothing, one full adder's ``CON``
   * - top
     - 41
     - 29 buffers from setup repair that drive nothing, 12 full adders'
       ``CON``

The full adders are whole cells of which synthesis uses the sum alone, and
stay. The 130 buffers and inverters are dead cells, whose loads the repairs
moved to other drivers without removing them. Taking them out of a routed
database leaves holes in the fill and stubs of wire, so release 1.2 leaves
them in place and lists them among its open items.

What follows
------------

The plan's power section (``doc/plan.rst``, Power) derives the savings of
release 1.2 from these figures: about 56 mW from clock gates in front of the
SRAMs and about 12 mW from gates in front of the register groups.

The top's layout added 5,178 cells to its 5,695 synthesised ones, taps and end
caps aside (``scripts/added_cells.py``): 1,928 by design repair, 1,890 by setup
repair, 843 by hold repair, 396 port buffers, 110 in the clock tree and 11
scan buffers. Of the repairs, 2,243 serve the four ``dl_`` links and 515
hold buffers the dispatch's stream inputs.

CI at revision aa1e49a (``make ci``, beside this run) passed 11 of 11 steps in
23 minutes 18 seconds of wall time, while this run held 6 to 12 threads.
