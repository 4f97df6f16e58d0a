Runs
====

Each row is a run that reached the stage given. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, with estimated parasitics before routing.
Area is the standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - slice
     - placement
     - +16.0
     - 0
     - not judged
     - not run
     - not run
     - 4,485
     - T1-trial-netlist.rst
   * - T1
     - stitch
     - placement
     - +71.3
     - 0
     - not judged
     - not run
     - not run
     - 2,528
     - T1-trial-netlist.rst
   * - T1
     - top
     - placement
     - +151.8
     - 0
     - not judged
     - not run
     - not run
     - 1,196
     - T1-trial-netlist.rst
