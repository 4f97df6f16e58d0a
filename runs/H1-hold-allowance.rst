Run H1: the hold ECO's allowance from every end
================================================

The hold ECO lists the ends under its target with the fast corner alone,
and the target carried 3.0 ps for the flow's timer reading above sign-off,
taken from two slice ends of run R1. Run H1 measured that difference on
every end of release 1.2's layouts (the slice and stitch of run R4, the top
of run R5), on revision 861bb62 with ``scripts/hold_allowance.py`` and the
Makefile targets committed with this record. No level was laid out again.

Flow against sign-off
---------------------

``make hold-allowance`` copies each level's ``6_final.odb`` into a flow
variant of its own and runs the ECO's ``ends`` step on it with the fast
corner alone and no bound (``HOLD_ECO_TARGET=1000000``): the same session,
extraction and layout constraints that the recovery stage uses. It then
joins every end with sign-off's FF hold in functional mode
(``timing/func/FF/sta.tsv``) in ``scripts/hold_allowance.py``. The flow's
session took under a minute for the three levels.

Every end that sign-off times was found in the flow's list. The flow's list
also holds the scan flops' SE pins and the partitions' ``scan_en`` pins,
since the layout's constraints leave ``scan_en`` free while sign-off holds
it low. These 10,122 ends are listed apart, and the flow read none of them
under 32 ps.

.. code-block:: text

    ofi_slice: 14885 ends in the flow's list, 10126 in sign-off's, 10126 matched, 0 in the flow's alone,
      0 in sign-off's alone (0.00% of 10126), 4759 untimed by sign-off's mode
    ofi_stitch: 11712 ends in the flow's list, 8044 in sign-off's, 8044 matched, 0 in the flow's alone,
      0 in sign-off's alone (0.00% of 8044), 3668 untimed by sign-off's mode
    ofi_top: 6011 ends in the flow's list, 4316 in sign-off's, 4316 matched, 0 in the flow's alone,
      0 in sign-off's alone (0.00% of 4316), 1695 untimed by sign-off's mode
    PASS hold allowance: 3 levels compared (table build/hold_allowance/hold_allowance.txt)

The difference is the flow's slack less sign-off's, in ps, with percentiles
by nearest rank. A row "under" a bound keeps the ends that either timer
read under it.

.. list-table::
   :header-rows: 1

   * - Level
     - Ends
     - Count
     - Min
     - Median
     - 95th
     - 99th
     - Max
   * - slice
     - all
     - 10,126
     - -19.95
     - +0.54
     - +1.88
     - +3.05
     - +7.01
   * -
     - under 30 ps
     - 3,949
     - -7.47
     - +0.46
     - +1.29
     - +2.03
     - +3.77
   * -
     - under 20 ps
     - 881
     - -1.91
     - +0.43
     - +1.32
     - +2.32
     - +3.06
   * - stitch
     - all
     - 8,044
     - -15.87
     - +0.57
     - +2.50
     - +3.56
     - +8.00
   * -
     - under 30 ps
     - 4,769
     - -9.24
     - +0.45
     - +1.42
     - +2.07
     - +4.37
   * -
     - under 20 ps
     - 1,657
     - -8.25
     - +0.44
     - +1.33
     - +1.92
     - +3.13
   * - top
     - all
     - 4,316
     - -24.52
     - +0.39
     - +2.90
     - +7.11
     - +13.65
   * -
     - under 30 ps
     - 1,423
     - -10.30
     - +0.47
     - +2.21
     - +2.78
     - +5.50
   * -
     - under 20 ps
     - 95
     - -10.30
     - +1.53
     - +2.88
     - +3.62
     - +3.62

The largest differences under 30 ps are on SRAM write data and addresses
in the partitions and on the dispatch's ingress registers at the top, whose
``u_dispatch.dl_data[29]`` sets the largest under 20 ps:

.. code-block:: text

    u_edge_ram.u_macro/wd_in[9]: flow 29.69 ps, sign-off 25.92 ps, +3.77 ps
    u_overlap.g_top[0].u_top.u_macro/addr_in[0]: flow 25.87 ps, sign-off 21.50 ps, +4.37 ps
    u_dispatch.dl_data[45]$_DFF_P_/D: flow 35.30 ps, sign-off 29.80 ps, +5.50 ps
    u_dispatch.dl_data[29]$_DFF_P_/D: flow 18.67 ps, sign-off 15.05 ps, +3.62 ps

The worst ends of sign-off read a little higher in the flow: the slice's
``u_edge_ram.u_macro/wd_in[12]`` 10.23 against 8.08 ps, and the top's
``u_dispatch.pin_edge_user[0]`` 11.00 against 9.27 ps.

The difference grows with the end's slack, so the spread over all ends
(up to +13.65 ps, on ``u_slice3/dl_data[56]`` at 181 ps) says little about
the ends near the target. The top's stream outputs read 4.8 to 6.5 ps below
sign-off, after the 10 ps by which the layout's constraints relax their
``-min``.

Allowance
---------

The allowance takes the largest difference on ends that either timer read
under 20 ps, 3.62 ps at the top, rounded up to 4 ps. Every end with a
larger difference read 20 ps or more in both timers. ``HOLD_ECO_TARGET``
goes from 10 to 11 ps: the release's 5 ps, 4 ps for the timers and 2 ps for
the new cells' wires. An end that the ECO leaves at 11 ps then reads at
least 7.4 ps at sign-off before its wires change.

The 99th percentile under 30 ps (2.0 to 2.8 ps) would have kept 10 ps, but
it leaves out the ends at 3 to 3.6 ps near the target. On the release
layouts the new target lists a few more ends, so the next build of the
partitions takes a few more cells:

.. list-table::
   :header-rows: 1

   * - Target
     - Slice ends
     - Stitch ends
     - Top ends
   * - 10 ps (release 1.2)
     - 0
     - 0
     - 0
   * - 11 ps
     - 4
     - 7
     - 0

``HOLD_ECO_FLAT_TARGET`` (7 ps) was not measured and stays: flat timing
runs in the same timer as the ECO, and H1 made no flat comparison.

FF margins of the budget links
------------------------------

``make check-budgets`` already judges every side of every port at SS and FF
in both modes, against its budget with no margin. The budget ECO's short
list (``scripts/budget_report.py --short``, ``--corners SS``) takes only the
``-max`` outside side at SS. ``make budget-margins`` ran the budget report on
the same layouts at FF in both modes, wrote every side with its slack
(``--sides``) and summed the ``-min`` sides of the ``cfg_``, ``cl_`` and
``rst_n`` ports in ``scripts/side_margins.py``. The last column counts the
sides (outside and inside, both modes) under 10 ps. Every worst side was in
functional mode.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - Ports
     - Outside (ps)
     - Inside (ps)
     - Under 10 ps
   * - u_slice0
     - cfg_fit_thresh
     - 32
     - 52.4
     - 39.3
     - 0
   * - u_slice0
     - cl_data
     - 32
     - 59.2
     - 47.2
     - 0
   * - u_slice0
     - cl_last
     - 1
     - 84.0
     - 107.7
     - 0
   * - u_slice0
     - cl_ready
     - 1
     - 172.6
     - 47.6
     - 0
   * - u_slice0
     - cl_valid
     - 1
     - 77.6
     - 48.8
     - 0
   * - u_slice0
     - rst_n
     - 1
     - 137.9
     - 62.4
     - 0
   * - u_slice1
     - cfg_fit_thresh
     - 32
     - 97.5
     - 45.1
     - 0
   * - u_slice1
     - cl_data
     - 32
     - 24.1
     - 46.2
     - 0
   * - u_slice1
     - cl_last
     - 1
     - 22.1
     - 105.8
     - 0
   * - u_slice1
     - cl_ready
     - 1
     - 60.1
     - 54.3
     - 0
   * - u_slice1
     - cl_valid
     - 1
     - 38.9
     - 47.5
     - 0
   * - u_slice1
     - rst_n
     - 1
     - 162.7
     - 71.7
     - 0
   * - u_slice2
     - cfg_fit_thresh
     - 32
     - 168.9
     - 37.9
     - 0
   * - u_slice2
     - cl_data
     - 32
     - 140.3
     - 45.6
     - 0
   * - u_slice2
     - cl_last
     - 1
     - 125.8
     - 105.4
     - 0
   * - u_slice2
     - cl_ready
     - 1
     - 164.5
     - 46.8
     - 0
   * - u_slice2
     - cl_valid
     - 1
     - 155.2
     - 46.3
     - 0
   * - u_slice2
     - rst_n
     - 1
     - 151.2
     - 63.2
     - 0
   * - u_slice3
     - cfg_fit_thresh
     - 32
     - 165.0
     - 43.6
     - 0
   * - u_slice3
     - cl_data
     - 32
     - 96.7
     - 45.0
     - 0
   * - u_slice3
     - cl_last
     - 1
     - 173.6
     - 104.1
     - 0
   * - u_slice3
     - cl_ready
     - 1
     - 162.3
     - 52.9
     - 0
   * - u_slice3
     - cl_valid
     - 1
     - 184.3
     - 46.5
     - 0
   * - u_slice3
     - rst_n
     - 1
     - 167.0
     - 70.0
     - 0
   * - u_stitch
     - rst_n
     - 1
     - 101.1
     - 123.4
     - 0

No side of these links came within 10 ps of its budget at FF. The nearest
``-min`` side of any port was ``u_slice0/scan_in[0]`` inside, at 15.3 ps,
and the report passed all 552 sides at FF:

.. code-block:: text

    PASS frozen budgets: 552 sides within budget in 2 flat runs, worst outside +22.1 ps
      (u_slice1/cl_last -min func FF), inside +15.3 ps (u_slice0/scan_in[0] -min func FF)

The budget ECO was left reading ``-max`` at SS. Its budget step bounds each
listed link with a maximum delay and repairs setup, so a ``-min`` line would
need a hold bound and repair of its own, which could be judged only by
laying the top out again.

Not checked
-----------

The 2 ps for the new cells' wires was not measured again. The top was not
laid out with the new target, and the partitions were not rebuilt, so the
cells that 11 ps adds and their setup cost are estimates from the ends
listed above. Shift mode was not compared end by end.
