Runs F3 and F4: closing sign-off and release 1.0
================================================

Both runs started from a fresh clone of the repository with an empty build
folder under /var/cache.

* F3, revision bde1186, was ``make -j2 signoff`` after the top's changes of
  runs C1 to C5: every level from its RTL to GDS, the sign-off command on the
  slice, the stitch and the top, and ``make checks``. It took 46 minutes and
  ended with exit 0.
* F4, revision 05e2965, is the release run. It holds F3's layout changes
  unchanged, and adds the stitch's own bench, the mutant review of run M1 and
  F3's recorded figures. It ran the same steps as ``make signoff``, with
  the sign-off command given ``--release`` in place of its plain run:
  ``make -j2`` of every level's final stage and views, ``make sources``,
  ``signoff run signoff/LEVEL.toml --release --record`` on each level in
  turn, ``make checks`` and ``make handoff HANDOFF_RUN=F4``. One run of the
  sign-off command with the release bars was made instead of a plain one
  followed by a release one, so that the release would land within the
  session.

Sign-off
--------

F4, each level with the release bars (nothing open, ``signoff/pending``
empty)::

  SIGNOFF PASS ofi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ofi_stitch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ofi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice took 604 s and the stitch 296 s and the top 1,325 s. The record check
held every main figure within 2% of ``runs/signoff.csv``, which holds F3's
figures. At the release the stitch's own bench does not count, so the
stitch's plain draw reads 29 of 30 (96.7%) against F3's 30 of 30.

F3 read the same verdicts without the release bars::

  SIGNOFF PASS ofi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ofi_stitch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ofi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals check now judges each level's die area against the locked goal
(slice 21,906 um2, stitch 16,748 um2, top 125,893 um2, each within its
bounds), where F2 read N/A on the partitions. The top's figures::

  figures: bench_tile_cycles=14813 ... power_mw=170.18 period_ns=1.122 setup_slack_ns=0.063595 hold_slack_ns=0.015357
  drop/VSS 1.2173 % (at most 2), 7.67 mV at u_slice2 (80.664, 70.303)

Project checks
--------------

``make checks`` on F4's layouts, 115 s::

  check-scan: PASS scan: every chain of every level shifts
  check-reset: PASS reset ofi_top: 18 of 18 control outputs known after rst_n low for 40 ns, presetn low for 50 ns, from all-X
  check-flat: PASS flat timing: 4 of 4 mode and corner runs without negative slack
  check-targets: PASS targets: 29 met, 0 missed
  check-budgets: PASS frozen budgets: 1104 sides within budget in 4 flat runs, worst outside +16.9 ps (u_slice2/dl_valid -min func FF), inside +13.3 ps (u_slice0/scan_in[0] -min func FF)
  10 passed, 0 failed

Each check's negative test failed on its bad input as it must. Flat timing
read ``clk`` setup +14.0 ps at SS and hold +26.9 ps at SS and +6.5 ps at FF.
The per-instance budget report's worst slack of each side:

.. list-table::
   :header-rows: 1

   * - Instance
     - Outside, -max
     - Inside, -max
     - Outside, -min
     - Inside, -min
   * - u_slice0
     - +167.1 (``cl_data[6]``)
     - +65.3 (``dl_data[24]``)
     - +18.5 (``dl_valid``)
     - +13.3 (``scan_in[0]``)
   * - u_slice1
     - +155.3 (``rst_n``)
     - +54.0 (``dl_data[16]``)
     - +28.7 (``dl_credit``)
     - +23.3 (``scan_in[0]``)
   * - u_slice2
     - +78.5 (``cl_data[9]``)
     - +46.7 (``dl_data[16]``)
     - +16.9 (``dl_valid``)
     - +24.8 (``scan_in[0]``)
   * - u_slice3
     - +82.4 (``rst_n``)
     - +45.8 (``dl_data[16]``)
     - +45.9 (``dl_kind[1]``)
     - +25.2 (``scan_in[0]``)
   * - u_stitch
     - +201.4 (``rst_n``)
     - +153.2 (``sx_ready``)
     - +33.1 (``sx_data[28]``)
     - +28.9 (``scan_out[6]``)

The top's layout of F4 is that of run C5: the routed netlists are identical.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F4
   * - worst side of the per-instance budget report
     - -6.9 ps (``u_slice3/dl_data[121]`` outside, ``-max``)
     - +13.3 ps (``u_slice0/scan_in[0]`` inside, ``-min``)
   * - dispatch's far path to a lower slice's memory
     - 814.2 ps
     - 717.4 ps
   * - top setup / hold in sign-off
     - +122.2 / +6.5 ps
     - +63.6 / +15.4 ps
   * - flat ``clk`` setup (SS) / hold (FF)
     - +26.7 / +9.7 ps
     - +14.0 / +6.5 ps
   * - top's cells without taps (layout over synthesis)
     - 10,786 (+5,045)
     - 10,856 (+5,115)
   * - hold buffers on output ports / top registers / scan links
     - 295 / 441 / 223
     - 0 / 635 / 278
   * - top's static drop (worst rail)
     - 1.97%
     - 1.22%
   * - mutants caught, plain and control draw: slice, stitch, top
     - 27+17, 29+18, 29+16
     - 27+17, 30+18, 29+16

The top's setup slack fell by 58.6 ps, from the s_edge_tvalid input to the
dispatch's ``s_seed_tready`` register, whose input carries six hold buffers.
Flat timing's hold fell by 3.2 ps, at ``m_flow_tdata``, once the layout
stopped padding the stream outputs. Both remain positive. The record of runs
C1 to C5 gives the causes and the changes.

Hand-off
--------

``make handoff HANDOFF_RUN=F4``, 79 s::

  PASS handoff: revision 05e296545087a601be53f09f0eb96d6fbad06cc5, 5 stamps current
  PASS handoff: 33 files of 05e296545087 in build/handoff/MANIFEST

The folder holds, for each of ``ofi_top``, ``ofi_slice`` and ``ofi_stitch``,
the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the
netlist, the one SPEF of the level and the functional and shift constraints,
and in ``timing/`` the flat timing reports of both modes at SS and FF and the
per-instance budget report, with ``MANIFEST`` listing every file with its
sha256. The handoff's two negative cases (a stale stamp, a slow view under the
fast view's name) failed as they must.

Not run
-------

The sign-off command was run once on each level of F4, with the release
bars. Flat timing covers SS and FF, not the typical corner. The drc check
sampled 45 of 224 windows of the slice, 38 of 189 of the stitch and 255 of
1,271 of the top.
