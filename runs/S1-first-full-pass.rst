Run S1: first full pass to GDS and sign-off of every level
==========================================================

Run S1 takes every level from its netlist through scan stitching, clock
trees, routing and extraction to GDS, and runs the sign-off command whole on
the slice, the stitch and then the top, one at a time, in both modes
(``func`` and ``shift``). The partitions' runs used the commit that added
coverage and mutants to CI (f8b07dd), and the top's the commit that keeps
its channels within 12 um (4661343, with only documents and records
committed after it).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Stitch
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func SS (ps)
     - +21.3
     - +72.9
   * - hold slack, worst corner (ps)
     - +8.9 (FF)
     - +9.7 (FF)
   * - clock latency and skew at SS (ps)
     - 231, 21
     - 203, 24
   * - placed cells
     - 31,852
     - 16,904
   * - utilization
     - 51.3%
     - 53.5%
   * - power at SS on the workload (mW)
     - 34.8
     - 28.2
   * - IR drop fed at the top's contacts
     - 0.52% (limit 1.0%)
     - 0.68% (limit 1.0%)
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 99.4%
     - 100%, 100%
   * - mutants caught (all, control)
     - 90%, 85%
     - 96.7%, 90%

The slice's worst setup path runs from ``dl_data[11]`` to the edge SRAM's
write data, the path that the dispatch budget gives 449 ps inside the slice.
The rtl check proved all but 321 of 14,760 compare points of the slice and
ran 20,000 random cycles on the rest (the fit's divider and product
registers).

Before this run the partitions' sign-off failed on three things that the
pass fixed. The dispatch's link assertions fired in gate simulation from an
all-ones start, in the two cycles before the synchronised reset asserts, and
now start at the first reset. The stitch's structure check found two
``sx_tile`` bits that it never reads, which are listed with their reason.
The bench failed on the RTL as the mutant check reads it, because four
writes to variable part-selects were read as negative shifts; they are now
written one compare a slot.

Own checks
----------

``make checks`` on the same layouts: every chain of every level shifts with
its parity (slice 8 chains of 586 to 587 flops, stitch 8 of 451 to 452, top
8 of 2,983 to 2,989 through all five partitions and one ``pclk`` chain of
180); 18 of 18 control outputs are known after both resets at their
minimum length from all-X; flat timing across the levels reads +21.3 ps
setup and +25.2 ps hold on ``clk`` at SS, with every partition port met; and
29 of 29 layout targets are met. The first reset check found
``m_flow_tuser`` unknown after reset, which was fixed in the egress, and the
first targets check found two channels of 12.01 um, fixed in the top's
partition placement.

Top
---

The top's whole run read SIGNOFF FAIL with 24 checks passed and five
failed. Setup slack is +117.0 ps and hold +2.2 ps over both modes and all
corners, clock latency 453 ps with 33 ps of skew at the top's own registers,
and port skew 17 ps. The DRC deck ran on 263 of the die's 1,312 windows with
no marker beyond the stock rules, and LVS, routing, grid and macros passed.
The block draws 169.4 mW on the workload, 167.2 mW of it in the partitions
counted with their own runs, and the top's drop is 1.95% against its 2.0%
share, fed over its 19 M9 pin shapes. The goal of 16,500 tile cycles is met
at 14,813.

.. list-table::
   :header-rows: 1

   * - Failed check
     - Report line
     - Fix
   * - structure
     - ``2 unread inputs not listed: apb_paddr[0], apb_paddr[1]``
     - listed, since the specification ignores address bits 1:0
   * - equiv, rtl
     - ``40 of 773 macro inputs differ: u_stitch/scan_in[0] ...``
     - the RTL chains the partitions from ``scan_in``, and the layout stitches
       the top's segments after them
   * - gatesim
     - ``ofi_slice.sv:306: Assertion failed ... from seed1``
     - the slice's assertions start at the first reset, as the dispatch's do
   * - levels
     - ``report.json says PASS, but changed since: rtl/slice/...``
     - the partitions' runs are to be repeated on the changed RTL

Run S1b checked the fixes with ``--only`` runs on the rebuilt top: gate
simulation passed all 24 runs, and structure, equivalence, the RTL
comparison, crossings, the bench, routing, LVS, slack, clocks and electrical
passed, with setup slack of +109.2 ps and hold of +6.3 ps. After the rebuild the flow reads +103.9 ps setup and +5.4 ps hold at
the slow corner and +6.6 ps hold at the fast one. The whole runs of all three
levels are to be repeated on this revision.

Run S2
------

The slice and the stitch were run whole again on the fixed RTL (the slice's
assertions and the top's scan connection; their layouts are unchanged, since
the netlists are), and both read SIGNOFF PASS with the figures of S1.

Run S3
------

The top was run whole on the fixed layout once the partitions had passed
in S2, and read SIGNOFF PASS with 29 checks passed::

  SIGNOFF PASS ofi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: bench_tile_cycles=14813 synth_cells=5741 power_mw=169.39 period_ns=1.122
           setup_slack_ns=0.1092 hold_slack_ns=0.006312 exceptions=26

Its drop is 1.95% of its 2.0% share and the DRC deck found no marker beyond
the stock rules on 263 windows. ``make checks`` on the layouts of S2 and S3
passed all four checks and their negative tests: flat timing reads +21.3 ps
setup and +7.2 ps hold at SS and +9.5 ps hold at FF on ``clk``, with every
partition port met. A first start of S3 was stopped in its DRC because
``signoff/pending`` still held the rows of S1, under which nothing failed any
more, and it was started again with the list emptied.

Not run or open
---------------

The partition budgets have not been rebudgeted from the flat timing, and the
outlines that give 52% and 54% on the final layout are not fixed yet (run
IR1 sized them), so RTL freeze is not declared. ``make signoff`` has not
been run end to end from a clean checkout; its stages ran one by one in this
pass. The top's hold margin of +6.3 ps is small against the 4 to 6 ps that
flat timing can lose inside a block.
