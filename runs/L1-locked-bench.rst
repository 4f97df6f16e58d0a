Run L1: release 1.3's bench on release 1.3.1's RTL
==================================================

Run L1 applied ``eco/*.patch`` to a copy of the sources (as ``make
eco-sources`` does) and ran three benches in the simulator, each run of the
top bench's list with ``+period_ns=1.122``:

* release 1.3's bench (``tb/ofi_tb.sv`` as locked, with release 1.3's frame
  cases) on the patched RTL;
* the patched bench, with the patched generator's frame cases
  (``+cases=``), on the patched RTL, and ``fit_cutoff`` and ``registers``
  also in Verilator, which sign-off uses;
* the patched bench on release 1.3's RTL, the negative case.

Release 1.3's bench fails in all 12 runs on the patched RTL, every time at an
ID read or at a node whose flow the new rule changes. In each flow failure
the RTL's beat equals the beat of the new rule, and frame 04, whose flow the
rule leaves as it is, passes where a run reaches it first.

.. list-table::
   :header-rows: 1

   * - Runs
     - First failure
     - Where the rule acts
   * - ``registers`` (seed 7), ``apb_reset`` (seed 5)
     - register 0x000 reads 4f464902, expected 4f464901
     - ID
   * - ``min_reset`` (seeds 1 to 4)
     - ID reads 4f464902 in the first access after the reset
     - ID
   * - ``workload``, ``core_reset`` (seed 4)
     - frame 00, beat 0
     - nodes (0,0) to (2,0) of tile 0
   * - ``one_frame`` (seed 2), ``irq_status`` (seed 8)
     - frame 06, beat 0
     - node (0,0)
   * - ``backpressure`` (seed 3)
     - frame 05, beat 1, pixel (7,0)
     - node (4,0), from (2636, -3348) to (0, 0)
   * - ``mismatch`` (seed 6)
     - frame 07, beat 15
     - node (31,0), v from 1859 to 1860

No run fails anywhere else. The bench stops at its first failing check, so
each run shows one failure; that the rest of the output follows the new rule
comes from the patched bench.

The patched bench passes all 12 runs and ``fit_cutoff`` (seed 9) on the
patched RTL (workload ``FIGURE tile_cycles 14813``), and ``fit_cutoff`` and
``registers`` in Verilator. On release 1.3's RTL its ``fit_cutoff`` fails at
frame 10, beat 0 (nodes (0,0) to (2,0), whose lists hold entries at 235 and
253 among lower ones), where the RTL gives the old rule's beat.

Frame 10, the directed case, under both rules (the patched model):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's rule
     - Release 1.3.1's rule
   * - ZERO_NODES
     - 0
     - 765
   * - FALLBACK_NODES
     - 1
     - 22
   * - flow beats that differ
     -
     - 1,919 of 2,816

Its nodes with an entry at 223, 224 or 254 beside a lower entry number 67,
78 and 37, and 765 nodes have no entry below 224. Three nodes in the tile
behind the 223 wall have an entry of 223 as their only weight; no check
names them one by one, and they are checked with every other flow beat.
