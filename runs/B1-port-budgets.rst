Run B1: partition port budgets from flat timing
===============================================

The top was timed with every partition's routed netlist and extracted
parasitics linked in, in functional and shift mode at SS and FF, by ``make
budgets`` (``scripts/port_budget.py``, which runs the flat timing script's
session with its budget lines on). The layouts were those of runs S2 and S3,
rebuilt from that revision's files in a clean copy: the flow repeated the
recorded figures exactly (top: slow setup +103.9 ps, hold +5.4 ps, fast setup
+315.4 ps, hold +6.6 ps). Each of the four timing sessions took about 10 s on
two threads.

Method
------

For every partition port the worst path through it gives the arrival at the
pins inside the partition on the port's net (the loads of an input, the
driver of an output), counted from the mean clock arrival at that instance's
registers as the partition's constraints count it, and the path's slack. Each
path so bounds the port's outside delay from both sides:

* setup: at least the outside's share (for an input, the arrival inside; for
  an output, the period less the 34 ps uncertainty, the inside arrival and
  the slack), at most that share plus the slack;
* hold: at least what the inside needs (for an input, the outside's earliest
  arrival less the hold slack; for an output, the 8 ps uncertainty less the
  inside's earliest arrival), at most that plus the hold slack.

The largest lower bound and the smallest upper bound over every context (the
four slices share one set) and every run that times the port make a window,
and the budget is its middle: ``-max`` from functional mode at both corners,
rounded up to 5 ps, and ``-min`` from both modes at both corners, rounded
down. A budget outside its window fails the script. The wire between the
inside pins and the port counts to the outside.

Result
------

The script's table, with the context and run that set each bound (``kept``
marks the scan ports, whose ``-max`` only shift mode sets; ``none`` the scan
enable, constant in both modes)::

  ofi_slice: period 1122 ps, uncertainty 34 ps setup and 8 ps hold, contexts u_slice0 u_slice1 u_slice2 u_slice3
    group            dir    ports | -max from      to  budget | -min from      to  budget
    cfg_fit_thresh   input     32 |     641.9   887.5     765 |     -35.6    40.0       0
    cl_data          output    32 |     590.2   734.5     665 |     -40.6    13.3     -15
    cl_last          output     1 |     393.0   822.0     610 |     -58.8    47.0     -10
    cl_ready         input      1 |     543.4   753.3     650 |     -35.4    73.7      15
    cl_valid         output     1 |     731.1   844.8     790 |     -49.6    49.7       0
    dl_credit        output     1 |     375.9   892.7     635 |     -27.0    71.4      20
    dl_data          input    128 |     643.5   721.2     685 |     -26.7    49.8      10
    dl_kind          input      2 |     465.2   727.3     600 |     -33.8    88.7      25
    dl_last          input      1 |     474.4   852.6     665 |     -55.9   103.2      20
    dl_valid         input      1 |     447.0   729.0     590 |     -36.7    94.8      25
    rst_n            input      1 |     521.2   772.6     650 |     -28.5    73.9      20
    scan_en          input      1 |         -       -    kept |         -       -    none
    scan_in          input      8 |         -       -    kept |     -20.0    28.3       0
    scan_out         output     8 |         -       -    kept |     -38.1    59.4      10
    st_fallback_node output     1 |     435.8   868.3     655 |     -42.3    62.5      10
    st_zero_node     output     1 |     402.5   853.1     630 |     -48.7    77.6      10
    bounds set by:
    cfg_fit_thresh -max: from u_slice2/cfg_fit_thresh[3] (func SS), to u_slice0/cfg_fit_thresh[20] (func SS)
    cfg_fit_thresh -min: from u_slice0/cfg_fit_thresh[24] (shift FF), to u_slice0/cfg_fit_thresh[13] (func FF)
    cl_data -max: from u_slice2/cl_data[23] (func SS), to u_slice0/cl_data[29] (func SS)
    cl_data -min: from u_slice3/cl_data[23] (shift FF), to u_slice1/cl_data[29] (func FF)
    cl_last -max: from u_slice3/cl_last (func SS), to u_slice0/cl_last (func SS)
    cl_last -min: from u_slice3/cl_last (shift FF), to u_slice1/cl_last (func FF)
    cl_ready -max: from u_slice0/cl_ready (func SS), to u_slice2/cl_ready (func SS)
    cl_ready -min: from u_slice2/cl_ready (func FF), to u_slice1/cl_ready (func FF)
    cl_valid -max: from u_slice2/cl_valid (func SS), to u_slice1/cl_valid (func SS)
    cl_valid -min: from u_slice3/cl_valid (shift FF), to u_slice1/cl_valid (func FF)
    dl_credit -max: from u_slice2/dl_credit (func SS), to u_slice1/dl_credit (func SS)
    dl_credit -min: from u_slice3/dl_credit (shift FF), to u_slice1/dl_credit (func FF)
    dl_data -max: from u_slice3/dl_data[102] (func SS), to u_slice2/dl_data[11] (func SS)
    dl_data -min: from u_slice2/dl_data[0] (shift FF), to u_slice0/dl_data[84] (func FF)
    dl_kind -max: from u_slice2/dl_kind[1] (func SS), to u_slice0/dl_kind[1] (func SS)
    dl_kind -min: from u_slice2/dl_kind[1] (shift FF), to u_slice1/dl_kind[1] (func FF)
    dl_last -max: from u_slice3/dl_last (func SS), to u_slice2/dl_last (func SS)
    dl_last -min: from u_slice0/dl_last (shift FF), to u_slice0/dl_last (func FF)
    dl_valid -max: from u_slice3/dl_valid (func SS), to u_slice2/dl_valid (func SS)
    dl_valid -min: from u_slice2/dl_valid (shift FF), to u_slice1/dl_valid (func FF)
    rst_n -max: from u_slice3/rst_n (func SS), to u_slice0/rst_n (func SS)
    rst_n -min: from u_slice0/rst_n (func FF), to u_slice0/rst_n (func FF)
    scan_in -min: from u_slice0/scan_in[1] (shift FF), to u_slice0/scan_in[2] (func FF)
    scan_out -min: from u_slice3/scan_out[5] (shift FF), to u_slice2/scan_out[1] (func FF)
    st_fallback_node -max: from u_slice2/st_fallback_node (func SS), to u_slice1/st_fallback_node (func SS)
    st_fallback_node -min: from u_slice3/st_fallback_node (shift FF), to u_slice1/st_fallback_node (func FF)
    st_zero_node -max: from u_slice2/st_zero_node (func SS), to u_slice1/st_zero_node (func SS)
    st_zero_node -min: from u_slice0/st_zero_node (shift FF), to u_slice0/st_zero_node (func FF)
  
  ofi_stitch: period 1122 ps, uncertainty 34 ps setup and 8 ps hold, contexts u_stitch
    group            dir    ports | -max from      to  budget | -min from      to  budget
    fo_data          output   128 |     173.5   851.7     515 |     -38.1    30.9      -5
    fo_last          output     1 |     166.5   890.6     530 |     -39.3    36.8      -5
    fo_ready         input      1 |     314.6   768.5     545 |     -52.6    81.6      10
    fo_user          output     1 |     161.9   892.5     530 |     -38.7    39.4       0
    fo_valid         output     1 |     263.0   864.6     565 |     -45.8    51.3       0
    rst_n            input      1 |     454.9   808.9     635 |     -51.4   194.1      70
    scan_en          input      1 |         -       -    kept |         -       -    none
    scan_in          input      8 |         -       -    kept |     -34.2   198.6      80
    scan_out         output     8 |         -       -    kept |     -42.4     5.1     -20
    st_frame_done    output     1 |     145.5   872.0     510 |     -45.7    55.7       5
    sx_data          input     32 |     424.3   837.7     635 |     -28.2    74.9      20
    sx_last          input      1 |     373.5   898.2     640 |     -35.2   115.2      35
    sx_ready         output     1 |     615.3   865.8     745 |     -50.6   116.9      30
    sx_tile          input     23 |     397.4   858.6     630 |     -27.8    83.9      25
    sx_valid         input      1 |     343.5   806.0     575 |     -39.2   100.0      30
    bounds set by:
    fo_data -max: from u_stitch/fo_data[18] (func SS), to u_stitch/fo_data[101] (func SS)
    fo_data -min: from u_stitch/fo_data[69] (shift FF), to u_stitch/fo_data[100] (func FF)
    fo_last -max: from u_stitch/fo_last (func SS), to u_stitch/fo_last (func SS)
    fo_last -min: from u_stitch/fo_last (shift FF), to u_stitch/fo_last (func FF)
    fo_ready -max: from u_stitch/fo_ready (func SS), to u_stitch/fo_ready (func SS)
    fo_ready -min: from u_stitch/fo_ready (shift FF), to u_stitch/fo_ready (func FF)
    fo_user -max: from u_stitch/fo_user (func SS), to u_stitch/fo_user (func SS)
    fo_user -min: from u_stitch/fo_user (shift FF), to u_stitch/fo_user (func FF)
    fo_valid -max: from u_stitch/fo_valid (func SS), to u_stitch/fo_valid (func SS)
    fo_valid -min: from u_stitch/fo_valid (shift FF), to u_stitch/fo_valid (func FF)
    rst_n -max: from u_stitch/rst_n (func SS), to u_stitch/rst_n (func SS)
    rst_n -min: from u_stitch/rst_n (func FF), to u_stitch/rst_n (func FF)
    scan_in -min: from u_stitch/scan_in[1] (shift FF), to u_stitch/scan_in[7] (func FF)
    scan_out -min: from u_stitch/scan_out[3] (shift FF), to u_stitch/scan_out[7] (func SS)
    st_frame_done -max: from u_stitch/st_frame_done (func SS), to u_stitch/st_frame_done (func SS)
    st_frame_done -min: from u_stitch/st_frame_done (shift FF), to u_stitch/st_frame_done (func FF)
    sx_data -max: from u_stitch/sx_data[16] (func SS), to u_stitch/sx_data[18] (func SS)
    sx_data -min: from u_stitch/sx_data[9] (shift FF), to u_stitch/sx_data[2] (func FF)
    sx_last -max: from u_stitch/sx_last (func SS), to u_stitch/sx_last (func SS)
    sx_last -min: from u_stitch/sx_last (shift FF), to u_stitch/sx_last (func FF)
    sx_ready -max: from u_stitch/sx_ready (func SS), to u_stitch/sx_ready (func SS)
    sx_ready -min: from u_stitch/sx_ready (shift FF), to u_stitch/sx_ready (func FF)
    sx_tile -max: from u_stitch/sx_tile[21] (func SS), to u_stitch/sx_tile[15] (func SS)
    sx_tile -min: from u_stitch/sx_tile[22] (shift FF), to u_stitch/sx_tile[8] (func FF)
    sx_valid -max: from u_stitch/sx_valid (func SS), to u_stitch/sx_valid (func SS)
    sx_valid -min: from u_stitch/sx_valid (shift FF), to u_stitch/sx_valid (func FF)

The budgets were written into both partitions' functional constraints
(``-max`` and ``-min``) and into their shift constraints (``-min`` only; shift
mode keeps 6,000 ps of its 10 ns period outside on every port). Before this
run every port had ``-max 673`` and ``-min 0``.

* The narrowest setup window is the slice's ``dl_data``, 643.5 to 721.2 ps:
  the dispatch's register reaches the edge of ``u_slice3`` 643.5 ps after the
  mean clock, and inside ``u_slice2`` the path to the edge-cost memory's write
  data needs 366.8 ps. The budget of 685 ps leaves 41.5 ps outside and
  36.2 ps inside.
* The lower slices' ``cl_valid`` has an outside share of 731.1 ps, 58 ps
  more than the first budget gave it; its budget is now 790 ps.
* The stitch's outputs feed the egress register directly above them, so their
  outside delay falls to 510 to 565 ps.
* Hold: the inputs now count on 0 to 80 ps of outside delay. Five output
  groups get a negative ``-min``, which asks the partition to hold its data
  that long past the mean clock arrival, since the top's capture of them
  stands close to its hold limit: the slice's ``cl_data`` (-15 ps) and
  ``cl_last`` (-10 ps), and the stitch's ``fo_data`` and ``fo_last`` (-5 ps)
  and ``scan_out`` (-20 ps).

A first derivation, withdrawn
-----------------------------

The first version of the script gave each port its worst context's outside
share plus half of that path's slack, and the smallest hold figure over the
runs. It set the slice's ``dl_data`` to 775 ps, taking the outside share from
``u_slice3`` and the slack from the same path, while ``u_slice2`` needs
366.8 ps inside, more than the 313 ps that budget left; and it set
``cl_data``'s ``-min`` to -100 ps from the slow corner's wide hold slack. The
slice's flow on those constraints ended with hold at -10.8 ps (SS) and
-37.0 ps (FF). The window method above replaced it before any sign-off run.

Unchecked
---------

The budgets rest on one set of layouts (S2 and S3). The scan ports were not
rebudgeted in functional mode, and the shift-mode ``-max`` values were left
at 60% of the period. The split uses the mean clock arrival of each
instance's registers, so a path to a register far from the mean keeps the
tree's spread in its inside share.

The frozen budgets on the frozen layouts
----------------------------------------

``make budgets`` was run again on the layouts of run F2 (the frozen outlines,
budgets and grids) to see whether each frozen budget still lies inside the
window that those layouts measure. 53 of the 54 derived budgets do. The slice's
``dl_data`` ``-max`` does not: the top's path from the dispatch register to
``u_slice3`` now takes 691.9 ps outside (``u_slice3/dl_data[121]``), 6.9 ps
over the frozen 685 ps, while the insides still need at most 352.4 ps
(``u_slice2/dl_data[16]``, to the edge-cost memory), 50.6 ps under the 403 ps
that the budget leaves them. The top's part of that path is an inverter and
nine buffers along the route over the upper slice, and its dispatch register is
clocked 22 ps after the mean of ``u_slice3``'s registers, which counts to the
outside. No path fails: the window is 691.9 to 735.6 ps because it pairs the
worst outside of one context with the worst inside of another, and every
single path through a slice's ports has at least +166.6 ps in flat timing
(``make checks`` on F2). The overrun is the top's, and stays listed until the
top's next layout brings the path back within 685 ps.

``make budgets-negative`` runs the script on the top's functional
constraints with two clock periods of setup uncertainty, and it fails as it
must::

  PASS negative budget_tight: ... and the check failed: FAIL port budgets: no
    budget meets both sides: ofi_slice cfg_fit_thresh -max -330 outside 672.8
    to -1334.3; ...
