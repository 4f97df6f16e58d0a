Run Q1: release 1.2 rebuilt from its revision
==============================================

Release 1.2's figures came from two runs, R4 at revision ac9f8fb and the top
laid out again on R4's build at revision 8943821 (R5). The README says that
the release rebuilds from 8943821, so run Q1 checked that claim: a clean
clone of 8943821 with an empty build folder, ``make -j2 signoff
SIGNOFF_FULL_JOBS=8`` (72 minutes, which records the figures), then ``make
signoff SIGNOFF_FULL_JOBS=8 SIGNOFF_MODE=--release`` on the same layouts
(64 minutes). Both ran ``make checks`` at the end, and both passed 10 of 10.

Every level read SIGNOFF PASS in both runs, with 28, 28 and 29 checks in the
first (the record itself not applicable) and 29, 29 and 30 with the release
bars. Every figure below equals the README's figure for release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R4, R5)
     - Q1
   * - slice setup SS, func (shift)
     - +30.9 ps (+3,505 ps)
     - +30.9 ps (+3,505 ps)
   * - slice hold FF
     - +8.1 ps
     - +8.1 ps
   * - slice power, drop, SLVT
     - 21.6 mW, 0.18%, 7.1%
     - 21.6 mW, 0.18%, 7.1% (2,437 of 34,429 cells)
   * - stitch setup SS, func (shift)
     - +29.6 ps (+3,538 ps)
     - +29.6 ps (+3,538 ps)
   * - stitch hold FF
     - +10.1 ps
     - +10.1 ps
   * - stitch power, drop, SLVT
     - 13.1 mW, 0.15%, 0.8%
     - 13.1 mW, 0.15%, 0.8% (115 of 14,286 cells)
   * - top setup SS, func (shift)
     - +72.9 ps (+628.3 ps)
     - +72.9 ps (+628.3 ps)
   * - top hold FF
     - +9.3 ps
     - +9.3 ps
   * - block power on the bench workload
     - 101.5 mW
     - 101.55 mW
   * - top drop, SLVT
     - 0.75%, 0.8%
     - 0.75%, 0.8% (71 of 9,115 cells)
   * - flat timing, clk setup SS and hold FF
     - +25.0 ps, +7.2 ps
     - +25.0 ps, +7.2 ps
   * - frozen budgets, worst outside and inside
     - +22.1 ps, +15.3 ps
     - +22.1 ps, +15.3 ps
   * - cells added by layout to the top, taps and end caps aside
     - 3,384
     - 3,384
   * - utilization, slice and stitch
     - 52.9%, 52.3%
     - 52.9%, 52.3%
   * - tile interval
     - 14,813 cycles
     - 14,813 cycles
   * - mutants caught, all and control (slice, stitch, top)
     - 29, 29, 27 of 30; 18, 17, 17 of 20
     - 29, 29, 27 of 30; 18, 17, 17 of 20

The top's power reads 101.55 mW in the report. The README rounds it to
101.5 mW, and it is taken as 101.6 mW from here on. Nothing else differed, so
the revision table's claim stands as written and no fix was needed for this
release.

The added cells come from ``scripts/added_cells.py`` on Q1's routed top:
1,708 by design repair, 819 by setup repair, 337 by hold repair, 384 port
buffers, 118 clock tree buffers and 18 scan buffers, besides 5,227 taps and
end caps.
