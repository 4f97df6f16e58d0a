Run P1: power breakdown
=======================

Written by ``make power-breakdown`` (``scripts/power_breakdown.py``) from the
sign-off outputs of run P1 (``runs/P1-power-baseline.rst``).

Power of each level in mW over the bench workload, on the final netlist with
its extracted parasitics at the sign-off corner, as the sign-off's power run
computed it (``build/signoff``). The block column holds the top's own logic with
each hardened partition at its own level's figures.

Net switching power is counted with the cell that drives the net, as in the
sign-off's ``instances.tsv``. The clock net row therefore holds the power of
charging the clock wires and the clock pins of every sink, and a flip-flop's
switching is that of its output nets. The net between a clock port and the
first cell is driven from outside the level and is in no row, nor in
``power_mw``.

Register clock pins are the flip-flops' internal power in a second timer run
in which every other signal pin of a flip-flop has no toggles at its annotated
duty. SRAM clock pins come from the same run, with the SRAMs' other input pins
held as well. The SRAM fixed estimates are the limits' ``[power] macro_mw``,
which sign-off adds to each SRAM beside its Liberty power.

.. list-table::
   :header-rows: 1

   * - Item
     - ofi_slice
     - ofi_stitch
     - ofi_top
     - block
   * - SRAM clock pins (internal)
     - 14.385
     - 11.987
     - 0.000
     - 69.527
   * - SRAM address, data and enable pins (internal)
     - 0.024
     - 0.001
     - 0.000
     - 0.095
   * - SRAM read data nets (switching)
     - 0.200
     - 0.003
     - 0.000
     - 0.805
   * - SRAM leakage
     - 0.773
     - 0.644
     - 0.000
     - 3.738
   * - SRAM fixed estimates
     - 12.400
     - 11.000
     - 0.000
     - 60.600
   * - clock buffers and inverters, internal
     - 0.602
     - 0.437
     - 0.268
     - 3.112
   * - clock buffers and inverters, leakage
     - 0.001
     - 0.001
     - 0.000
     - 0.007
   * - clock gates, internal
     - 0.008
     - 0.000
     - 0.000
     - 0.033
   * - clock gates, leakage
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock nets (switching)
     - 1.022
     - 0.895
     - 0.467
     - 5.449
   * - of which nets into the sinks
     - 0.869
     - 0.794
     - 0.328
     - 4.599
   * - clock tree in all
     - 1.633
     - 1.332
     - 0.736
     - 8.601
   * - register clock pins (internal)
     - 3.048
     - 2.876
     - 1.250
     - 16.319
   * - flip-flop data and output pins (internal)
     - 0.236
     - 0.039
     - 0.026
     - 1.009
   * - flip-flop output nets (switching)
     - 0.104
     - 0.024
     - 0.007
     - 0.450
   * - flip-flop leakage
     - 0.047
     - 0.016
     - 0.009
     - 0.211
   * - other sequential in all
     - 0.387
     - 0.079
     - 0.042
     - 1.669
   * - data buffers and delay cells
     - 0.356
     - 0.061
     - 0.161
     - 1.645
   * - other logic
     - 1.737
     - 0.197
     - 0.037
     - 7.183
   * - combinational in all
     - 2.093
     - 0.258
     - 0.198
     - 8.827
   * - fill, decap and tap cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - hardened partitions, their cells at the top
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - hardened partitions, their own runs' power
     - 0.000
     - 0.000
     - 167.954
     - 0.000
   * - level total
     - 34.943
     - 28.182
     - 170.180
     - 170.180
   * - sign-off power_mw
     - 34.943
     - 28.182
     - 170.180
     - 170.180
   * - level without its hardened partitions
     - 34.943
     - 28.182
     - 2.225
     - 170.180
   * - leakage of LVT cells
     - 0.070
     - 0.009
     - 0.010
     - 0.301
   * - leakage of RVT cells
     - 0.036
     - 0.026
     - 0.018
     - 0.190
   * - leakage of SLVT cells
     - 0.219
     - 0.023
     - 0.061
     - 0.961
   * - leakage in all, SRAMs included
     - 1.099
     - 0.703
     - 0.090
     - 5.190
   * - flip-flops
     - 4693
     - 3610
     - 1690
     - 24072
   * - clock gates
     - 20
     - 0
     - 0
     - 80
   * - clock-tree buffers and inverters
     - 228
     - 139
     - 110
     - 1161
   * - data buffers and delay cells
     - 2421
     - 1258
     - 5017
     - 15959
   * - other logic cells
     - 24094
     - 11807
     - 4056
     - 112239
   * - SRAMs
     - 6
     - 5
     - 0
     - 29
   * - hardened partitions
     - 0
     - 0
     - 5
     - 0
   * - fill, decap and tap cells
     - 55307
     - 36099
     - 66181
     - 323508
   * - LVT cells
     - 6792
     - 985
     - 857
     - 29010
   * - RVT cells
     - 20982
     - 15503
     - 9387
     - 108818
   * - SLVT cells
     - 3682
     - 326
     - 629
     - 15683

The timer's first run against ``instances.tsv``, in mW:

.. list-table::
   :header-rows: 1

   * - Level
     - instances.tsv
     - timer
     - largest class difference
   * - ofi_slice
     - 22.5432
     - 22.5431
     - 0.006%
   * - ofi_stitch
     - 17.1816
     - 17.1816
     - 0.000%
   * - ofi_top
     - 2.2255
     - 2.2255
     - 0.000%
