Run T1: first synthesis and placement of every level
====================================================

Run T1 is the first synthesis of the full-size RTL at every level, followed
by floorplan, scan flop swap and timing-driven placement at the real clock
(1.122 ns) with the slow corner, 5% derates, 34 ps uncertainty and estimated
parasitics. It decided the fit lane count and the first outlines.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
   * - slice (FIT_LANES = 1)
     - ``ofi_lanes`` (fit and write-back)
     - 12,689
   * -
     - ``ofi_sweep`` (two merge units and the loop)
     - 12,050
   * -
     - ``ofi_drain``, ``ofi_seed_intake``, ``ofi_load``, own logic
     - 1,381, 1,107, 571, 713
   * -
     - total
     - 28,511
   * - slice (FIT_LANES = 2)
     - total (``ofi_lanes`` 24,549)
     - 40,528
   * - stitch
     - rows 6,384, overlap 2,367, upsample 2,241, blend 2,115, pack 1,319,
       input 440, own 13
     - 14,879
   * - top
     - collect 2,030, dispatch 1,399, skid 790, core_stats 622, apb_regs
       416, cfg_cross 364, read_cross 355, event_cross 57, own 40
     - 6,073

One lane gives 28,511 cells a slice, 2,511 over the planned 26,000, and two
lanes give 40,528, 14,528 over, so ``FIT_LANES`` stays 1. The block holds
4 x 28,511 + 14,879 + 6,073 = 134,996 cells before scan and repair (first
written here as 128,996, a slip in the sum), against about 132,000 planned,
with 29 SRAMs. The stitch is 4,100 cells under its plan
because the blend and upsampling need no multipliers. Nothing was added to
reach a size.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Utilization
     - Cells placed
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - slice
     - 156.87 x 137.43
     - 50.6%
     - 30,205
     - 13.8%
     - +16.0
     - 0
   * - stitch
     - 59.99 x 270.00
     - 52.9%
     - 16,011
     - 3.7%
     - +71.3
     - 0
   * - top
     - 404.24 x 311.31
     - 85.1% (partitions counted as macros)
     - 8,081
     - 0.9%
     - +151.8
     - 0

Every level meets the goal of a worst placed slack no worse than -56 ps.
The slice's worst endpoints in this run are scan enables of drain registers
(+16.0 ps), followed by the sweep loop (``u_sweep.loop_list`` to
``u_sweep.loop_list``, 22 levels of logic, +18.9 ps in a placement of the same
netlist). The loop closes in one cycle, so the slice constraints need no
multicycle exception for it. The stitch's worst path runs through the blend
stage (25 levels) and the top's from ``u_dispatch.s_seed_tready`` to its port.

An earlier placement of the slice in the same session read -19.7 ps at
27,150 cells. The merge's cost add was then taken out of the compare path
(the other list's bounds are formed one step ahead), which brought the loop
to +17.6 ps.

Not run: clock trees, routing, extraction and sign-off. Hold is not judged
before the clock tree. The placed netlists of the slice and the stitch were
proved equal to the RTL with ``scan_en`` at 0.
