Run IR1: partition supply drop at the top's grid contacts
=========================================================

The slice's static drop is measured by sign-off's power and ir checks on the
routed slice, with the top bench's workload at the slow corner. The slice
draws 34.76 mW, of which 27.78 mW is in its six memories with the planned
estimates of 2.5 mW (256x128) and 1.2 mW (256x32, 256x34) added to their
Liberty power. Each supply net is fed only where the top's M7 straps land on
the slice's M6 pins, at the 390 points of each net that the top lists for
``u_slice0``. The limit is 1.0% of 0.63 V.

This run was made on a trial copy of the flow, beside run S1. Its grid and
outline changes are not part of this revision, whose layouts keep the M5
straps at 5.4 um and the first outlines; they are to be applied at RTL
freeze, when the outlines are fixed.

Cause
-----

The slice read 0.521% on VDD and 0.502% on VSS fed at the contacts, and
0.43% and 0.41% fed over all of its M6 pins, so the contacts cost under
0.1%. The M7 straps stand every 10.8 um and cross every M6 strap of the
slice (0.288 um wide, 5.4 um pitch), which gives each of the 26 straps of a
net 15 contacts along its length.

The worst drop is at the seed memory in the north-east corner, and the
edge-cost memory in the north-west corner comes next::

  drop/VDD pass 0.52079 % (at most 1), 3.28 mV at g_seed[0].u_seed_ram.u_macro (153.451, 117.6)
  drop/VSS pass 0.50175 % (at most 1), 3.16 mV at g_seed[0].u_seed_ram.u_macro (153.451, 117.216)

A memory's M4 rails meet the grid only where M5 straps cross it. At a
pitch of 5.4 um a single strap of each net crosses the seed and edge-cost
memories (8.93 and 8.36 um wide), and it carries all of the memory's 3.7 mW.
The list banks are 16.72 um wide, are crossed by three straps each and read
1.3 to 1.6 mV. The rows beside a memory end 2.16 um from it, and their M1
and M2 rails are fed from the last strap before the memory, up to 4.6 um
away, so the seed memory's clock buffer on the top row read 2.71 mV.

The flow's own report read 38.8 mV (6.15%) on VDD, but it is fed over all
M6 pins and uses the flow's vectorless power of 108 mW. The same database
read again with the slow libraries gave 100 mW, of which combinational cells
took 73 mW at the default activity (2.0 mW on the workload), single gates up
to 0.12 mW, and a drop of 26.6 mV at a row of logic at (111.3, 123.4). That
figure does not measure the contact feed.

Fix
---

With the slice's M5 straps every 2.7 um, so every memory is crossed by
three straps of each net or more and no rail end is further than 2.7 um from
a strap. Fed at the same 390 contacts, the drop fell to 0.300% on VDD and
0.318% on VSS. The slice routes clean with 186 more cells (51.38%
utilization against 51.28%) and slow-corner setup of +18.0 ps in the flow,
and passes sign-off's placement, grid, macro, routing and drc checks.

M7 straps at the top every 5.4 um give 754 contacts a net on the slice but
gain little, since the drop is inside the slice, so the top's grid is left
at 10.8 um. Rows marked with an asterisk are sign-off's own drop script run
again on the same layout and power with another set of feed points.

.. list-table::
   :header-rows: 1

   * - Slice grid
     - Feed
     - VDD
     - VSS
     - Worst point
   * - M5 at 5.4 um
     - 390 contacts
     - 0.521% (3.28 mV)
     - 0.502% (3.16 mV)
     - seed memory
   * - M5 at 5.4 um
     - all M6 pins (*)
     - 0.43% (2.69 mV)
     - 0.41% (2.60 mV)
     - clock buffer beside the seed memory
   * - M5 at 5.4 um
     - 754 contacts, top M7 at 5.4 um
     - 0.507% (3.20 mV)
     - 0.496% (3.12 mV)
     - seed memory
   * - M5 at 2.7 um
     - 390 contacts
     - 0.300% (1.89 mV)
     - 0.318% (2.01 mV)
     - edge-cost memory
   * - M5 at 2.7 um
     - all M6 pins (*)
     - 0.19% (1.18 mV)
     - 0.21% (1.35 mV)
     - edge-cost memory, rail beside the seed memory
   * - M5 at 2.7 um
     - 754 contacts, top M7 at 5.4 um (*)
     - 0.25% (1.60 mV)
     - 0.25% (1.58 mV)
     -
   * - M5 at 2.7 um, new outline
     - 375 contacts on VDD, 390 on VSS
     - 0.331% (2.08 mV)
     - 0.325% (2.05 mV)
     - edge-cost memory

Outlines
--------

Sign-off measured 11,056 um2 of cells, taps and memories in the slice
(51.28% of 21,558.6 um2) and 8,663 um2 in the stitch (53.48% of
16,198.4 um2). The outlines below give 52% and 54% on that area.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Sites by rows
     - Die (um)
     - Utilization
     - Measured
   * - slice
     - 156.924 x 135.54
     - 2,906 by 502
     - 159.084 x 137.7
     - 51.98%
     - 51.96%
   * - stitch
     - 59.994 x 267.3
     - 1,111 by 990
     - 62.154 x 269.46
     - 54.02%
     - 54.08%
   * - top
     - 404.352 x 307.53
     - 7,488 by 1,139
     - 406.512 x 309.69
     -
     -

The utilization is the planned one on the first pass's area, and the
measured one is sign-off's on the layouts rebuilt with these outlines, the
slice with its M5 straps at 2.7 um and the stitch at 5.4 um (54.15% at
2.7 um). The top's die is 1.31 times as wide as it is tall.

The channel of 12.01 um between ``u_slice0`` and ``u_slice1`` came from
``place_macro``, which rounds a partition up onto its M5 pin tracks (48 nm
pitch): ``u_slice0`` moved from 1.080 to 1.104 um and ``u_slice1`` from
172.110 to 172.146 um. With a slice die of 159.03 um the two can't both be on
the tracks exactly 12 um apart (11.964 or 12.012 um), so the slice gains one
site of width. Putting the partitions' x on their tracks before placement, the trial top
placed them at (um, lower left):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_slice0``
     - R0
     - 1.104
     - 150.91
   * - ``u_slice1``
     - MY
     - 172.188
     - 150.91
   * - ``u_slice2``
     - R0
     - 1.104
     - 1.21
   * - ``u_slice3``
     - MY
     - 172.188
     - 1.21
   * - ``u_stitch``
     - R0
     - 343.248
     - 19.15

The channels are 12.000 um between the slices both ways and 11.976 um to the
stitch, whose pins allow no position closer to 12 um. Every level routed
clean on these outlines, with slow-corner setup of +13.3 ps in the slice,
+71.6 ps in the stitch and +56.0 ps at the top in the flow, and the
project's floorplan check passed at each level.

Stitch
------

On its new outline the stitch draws 28.2 mW and is fed at the top's 300
contacts of each net. Its worst drop is at the column memory
(``u_overlap.u_left``, fakeram7_128x64), whose 3.5 mW leave through 29 M4
rails of each net, a quarter of a bank's, and the same change of its M5
pitch to 2.7 um brought it down:

.. list-table::
   :header-rows: 1

   * - Stitch grid
     - VDD
     - VSS
     - Utilization
     - Setup in the flow
   * - M5 at 5.4 um
     - 0.688% (4.33 mV)
     - 0.609% (3.84 mV)
     - 54.08%
     - +71.6 ps
   * - M5 at 2.7 um
     - 0.442% (2.78 mV)
     - 0.419% (2.64 mV)
     - 54.15%
     - +42.4 ps

The stitch then routes clean and passes sign-off's grid, macro, routing and
drc checks.

Unchecked
---------

The stitch was not measured on its old outline. Sign-off's drc sampled 45 of
the slice's 224 windows and 38 of the stitch's 189. Timing of the partitions with the new grids was
judged in the flow only, and the top was not signed off on the new outlines.
Every check here also failed on the rows of ``signoff/pending`` under which
nothing fails any more.
