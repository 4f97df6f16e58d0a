Runs F1 and F2: make signoff from a clean checkout at RTL freeze
================================================================

Both runs cloned the repository into an empty folder, linked ``build/`` to an
empty cache folder and ran ``make signoff``: synthesis, layout and views of
every level with the frozen outlines and port budgets, the partitions' feed
points written again from the routed top, the sign-off command on the slice,
the stitch and the top in turn, and ``make checks``. The flow repeated the
figures of the working tree exactly, and the regenerated feed points equalled
the committed ones.

Run F1
------

F1 took 50 minutes. The partitions failed one check each, and the top failed
only because they had::

  FAIL  sdc          16 of 20 items passed, 302 s
  SIGNOFF FAIL ofi_slice (not signed off): 26 passed; failed: sdc; ...
  SIGNOFF FAIL ofi_stitch (not signed off): 26 passed; failed: sdc; ...
  FAIL  levels       0 of 2 items passed, 0 s
  SIGNOFF FAIL ofi_top (not signed off): 28 passed; failed: levels; ...

The partitions' sign-off configurations still bound every port to the first
budget (``-max`` at least 673 ps, ``-min`` at most 0), which the frozen
budgets of run B1 break on purpose::

  fail input_delay/func: dl_data[0], dl_data[100], dl_data[101] and 125 more:
    [0.01, 0.685] ns against the mean clock arrival at SS (min at most 0,
    max at least 0.673); ...

Each configuration now holds each port group at its own frozen budget, under
a loosest entry for each mode. Sign-off's sdc check then passed on both
partitions in runs of that check alone. The project's own checks passed
(8 passed, 0 failed) on F1's layouts.

Run F2
------

F2 ran the same way on the revision with the corrected configurations and
the one_frame run's new hold on the frame's last beat, and took 49 minutes.
``make signoff`` ended with exit 0::

  SIGNOFF PASS ofi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS ofi_stitch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  ir           2 of 2 items passed, 459 s
  PASS  mutants      2 of 2 items passed, 694 s
  PASS  lvs          7 of 7 items passed, 756 s
  PASS  drc          3 of 3 items passed, 1574 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS ofi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ofi_slice
     - ofi_stitch
     - ofi_top
   * - setup slack, SS
     - +25.9 ps
     - +78.0 ps
     - +122.2 ps
   * - hold slack, worst corner (FF)
     - +9.6 ps
     - +8.1 ps
     - +6.5 ps
   * - static IR drop (share)
     - 0.33% (1.0%)
     - 0.44% (1.0%)
     - 1.97% (2.0%)
   * - power on the workload, SS
     - 34.9 mW
     - 28.2 mW
     - 170.1 mW, all levels
   * - die
     - 159.084 x 137.7 um, 21,905.9 um2
     - 62.154 x 269.46 um, 16,748.0 um2
     - 406.512 x 309.69 um, 125,892.7 um2
   * - utilization
     - 51.83%
     - 53.90%
     - 85.20%
   * - cells after layout
     - 31,456
     - 16,814
     - 10,786 of its own; 129,322 in sign-off's count of synthesized cells
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 100%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 16 of 20

Against the first full pass (S2 and S3), the frozen outlines and the M5
pitch of 2.7 um took the partitions' drop from 0.52% and 0.68% to 0.33% and
0.44%, and the utilization from 51.3% and 53.5% to 51.8% and 53.9%. Setup
rose by 4.6, 5.1 and 13.0 ps. The top's hold rose from +6.3 to +6.5 ps, with
its hold repaired at 20 ps of margin in place of 10; in the flow it lost
12.1 ps from global routing (+20.0 ps) to the extracted final report
(+7.9 ps). Its drop rose from 1.95% to 1.97% of its 2.0% share.

The project's own checks on F2's layouts: every chain of every level shifts,
18 of 18 control outputs are known after reset from all-X, flat timing has no
negative slack in either mode or corner (``clk`` setup +26.7 ps, hold
+26.9 ps at SS and +9.7 ps at FF; the slices' ports at least +166.6 ps setup
and +50.9 ps hold), and 29 of 29 layout targets are met, with channels of
12.00 and 11.98 um, the sweep loop at 1,014.4 ps in one cycle and the
dispatch's far path at 814.2 ps. Each check failed once on its bad input.

Unchecked
---------

Sign-off's drc read a sample of each level's windows, as its notes say: 45
of the slice's 224, 38 of the stitch's 189 and 255 of the top's 1,271. The top's hold margin of
+6.5 ps stays thin against the 4 to 6 ps that flat timing can lose inside a
block.
