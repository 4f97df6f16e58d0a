Runs C1 to C5: the top's links, added cells and supply grid
============================================================

Runs C1 to C5 are layouts of the top on the frozen partitions of run F2,
each taken from the floorplan to the routed database in the working tree
(about two minutes each), and judged with ``make check-budgets``,
``make check-flat``, ``make check-targets`` and the sign-off command's timing
group (``--only timing``, its own ``--out``). The drop figures of this record
come from the sign-off command's solver script, run on each routed layout with
run F2's power figures. The closing run gives the sign-off figures. The RTL,
the partitions and their budgets did not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Budget report
     - Sign-off setup / hold (ps)
     - Top cells
     - Drop
   * - F2
     - frozen layout
     - fails: ``u_slice3/dl_data[121]`` -6.9 ps
     - +122.2 / +6.5
     - 10,786
     - 1.96% VSS, 1.84% VDD
   * - C1
     - M7 at 5.4 um, M8 and M9 at 10.8 um, and a buffer before the lower
       slices' clock pins
     - passes, worst +9.3 ps
     - +72.1 / +14.0
     - 11,592
     - 0.93%, 0.81%
   * - C2
     - C1 and the output hold correction at 20 ps
     - not run
     - not run
     - 11,406
     - as C1
   * - C3
     - C2 with M7 back at 10.8 um
     - fails: ``u_slice1/cl_ready`` -min -7.1 ps
     - +135.2 / +14.4
     - 10,770
     - 1.21%, 1.04%
   * - C4
     - C3 and the ``dl_`` link bounds
     - passes, worst +11.4 ps
     - +58.8 / +13.1
     - 10,852
     - as C3
   * - C5
     - C4 with the output hold correction at 10 ps
     - passes, worst +13.3 ps
     - +63.6 / +15.4
     - 10,856
     - as C3

C5 is the revision's layout. It was rebuilt from the committed files and gave
the same netlist as before the commit.

The dispatch links to the lower slices
--------------------------------------

On F2's layouts the top's share of the path from the dispatch register to
``u_slice3/dl_data[121]`` was 691.9 ps against the frozen 685 ps. Flat timing
of that path at SS::

  495.8 ^ u_dispatch.dl_data[121]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
  613.7 v u_dispatch.dl_data[121]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
  649.2 ^ _06262_/Y (INVx5_ASAP7_75t_R)
  708.6 ^ rebuffer1920/Y (BUFx3_ASAP7_75t_R)
  787.1 ^ load_slew4883/Y (BUFx2_ASAP7_75t_R)
  ...   (six more buffers of drive 2 to 6)
 1164.7 ^ rebuffer1926/Y (BUFx3_ASAP7_75t_R)
 1197.6 ^ u_slice3/input87/Y (BUFx2_ASAP7_75t_R)
 ...
  247.9   slack (MET)

Two causes add up. The dispatch's link registers are clocked at 496 to
501 ps (SS, late edge), 22 ps after the mean of the lower slices' registers,
which the budget counts to the top. And the slices' views show the top the
slack of the whole path, 248 ps, so the repair had no reason to speed up the
link: its inverter and nine small buffers take 551 ps from the register's
output to the slice pin, for about 250 um of wire that crosses the upper slice
on M7.

Both were fixed in the top's layout. After the tree, each lower slice's clock
pin gets one buffer (``flow/ofi_top/cts.mk``), which moved those slices' mean
arrival from 473.5 ps to 506.8 ps in C5 (SS, the mean of early and late),
against 461.9 and 468.0 ps for the upper pair. The layout also bounds each
link's data delay at its budget less 60 ps by ``set_max_delay
-ignore_clock_latency`` to the slices' ``dl_`` pins
(``flow/ofi_top/flow.sdc``, read by the layout alone, while sign-off keeps the
committed constraints), so the repair now sizes the far links. The dispatch's
far path to ``u_slice3``'s seed memory fell from 814.2 ps to 717.4 ps (``make
check-targets``).

The per-instance budget report (``make check-budgets``) on C5, worst slack of
each side against the frozen budgets, in ps:

.. list-table::
   :header-rows: 1

   * - Instance
     - Outside, -max
     - Inside, -max
     - Outside, -min
     - Inside, -min
   * - u_slice0
     - 167.1 (F2: 180.4)
     - 65.3 (72.9)
     - 18.5 (21.5)
     - 13.3 (9.9)
   * - u_slice1
     - 155.3 (99.6)
     - 54.0 (54.5)
     - 28.7 (24.9)
     - 23.3 (22.1)
   * - u_slice2
     - 78.5 (46.1)
     - 46.7 (50.6)
     - 16.9 (69.9)
     - 24.8 (25.4)
   * - u_slice3
     - 82.4 (-6.9)
     - 45.8 (53.4)
     - 45.9 (71.1)
     - 25.2 (29.5)
   * - u_stitch
     - 201.4 (206.3)
     - 153.2 (159.2)
     - 33.1 (36.6)
     - 28.9 (23.7)

C3 shows how narrow some windows are: without the link bounds its tree left
``u_slice3``'s ``dl_data`` at +1.6 ps and put ``u_slice1``'s ``cl_ready``
7.1 ps under its ``-min`` budget, with real hold there still met by the
layout's 20 ps margin.

Cells that the top's layout adds
--------------------------------

``scripts/added_cells.py`` counts the cells of the routed netlist by the name
that each step of the flow gives them, and follows each buffer's output
through other added cells to the sinks it serves. F2 and C5:

.. list-table::
   :header-rows: 1

   * - Kind
     - F2
     - C5
     - What they serve (C5)
   * - taps and end caps
     - 5,227
     - 5,227
     - rows
   * - clock tree
     - 93
     - 110
     - ``clk`` and ``pclk``, and the two delay buffers
   * - port buffers
     - 388
     - 388
     - every top port
   * - scan buffers
     - 11
     - 17
     - ``scan_out`` ports and ``u_slice0``'s ``scan_in``
   * - design repair (slew, load, long wires)
     - 1,988
     - 1,976
     - the ``dl_`` links 971, top logic 783, ``cfg_`` 264, ``sx_`` 88
   * - setup repair
     - 1,629
     - 1,720
     - the ``dl_`` links 1,387, top logic 502, ``cfg_`` 234
   * - hold repair
     - 959
     - 914
     - the dispatch's registers 587, scan links 278, output ports 0

Without taps the top grows from 5,741 cells at synthesis to 10,856. Most of
the growth is in the four 128-bit ``dl_`` links: each bit drives one pin of
every slice, about 400 um of net across the top strip, the channel and the
upper slices, and each of the 135 link bits takes about seven buffers for
slew and ten for timing. The 32 ``cfg_fit_thresh`` bits go the same way and
take about 500 cells.

* Output hold, removed. In F2 the layout put 295 hold buffers on the stream
  outputs (289 on ``m_flow_``) where sign-off has no need of them. The router's
  timer reads hold at an output port 30 to 34 ps worse than sign-off (C1: 128
  ``m_flow_tdata`` ports, sign-off at +78.2 ps or more against the layout's
  +47.8 ps), since the two count the reference register's arrival differently.
  The layout now relaxes those outputs' ``-min`` by 10 ps
  (``flow/ofi_top/flow.sdc``). In C5 no hold buffer serves an output, and
  sign-off reads them at +46.2 ps or more. Flat timing, whose reference register
  is picked from every level's registers, still reads the worst hold of the
  block there (+6.5 ps, ``m_flow_tdata``), so the other 20 ps are kept.
* Input hold, open. The stream inputs to the dispatch take 587 hold buffers in
  C5 (426 in F2), nearly all behind the stream inputs. The ingress registers
  are clocked late in the top's tree and the inputs' budget is ``-min 0``, so
  the padding is placed at the clock tree stage on estimated parasitics. After
  routing the same ports read +28.2 ps and more at FF in the layout (median
  +53.8 ps) and +25.6 ps and more in sign-off, so part of it exceeds the 20 ps
  margin. Taking it back would need a hold recovery step on the routed
  database, which was not written.
* Scan links, kept. The 278 hold buffers on scan links join neighbouring flip
  flops that sit on different clock leaves. Sign-off reads the tightest of
  them at +13 to +16 ps (FF). The top's worst hold in C5 is +15.4 ps, on
  ``apb_pwdata`` into the APB registers.

The hold margin stays at 20 ps: the top still loses up to 12 ps of fast-corner
hold from global routing to extraction.

Supply drop at the top
----------------------

In F2 the worst static drop of the top was on VSS at ``u_slice2``. Sign-off
read 1.97% of the top's 2.0%, and the solver on F2's layout 12.34 mV (1.96%).
``u_slice0`` came next at 12.17 mV, and the two slices on the east side read
10.1 and 10.6 mV. The sign-off solver feeds a hardened partition's current in
at the middle of each of its supply pins, so the current of ``u_slice2`` (55.2
mA on VSS) enters the 26 M6 rows at the slice's centre and spreads along them
to the M7 straps: 24.6 mA goes up the one M7 strap nearest the centre (x =
78.68 um), 23.2 mA through its two neighbours, and the other twelve carry 7.4
mA between them. From there it runs on M8 to the M9 straps, which on VSS stood
10.8 um either side of the west slices' centre. With M6 set to no resistance
the drop fell to 1.65 mV, with M7 or M8 so set to 9.3 mV. The drop map of F2
is drawn from the solver's voltage files by ``scripts/drop_map.py`` (``--die
406.512 309.69``, every partition as ``--block``, ``--scale-mv 12.4``). Red is
12.4 mV, and each partition is the square at its centre:

.. image:: images/drop_F2.png
   :width: 407

The partitions' M6 pins are theirs, so the top was changed above them: M8 and
M9, which carry no signals, now run at 10.8 um instead of 21.6 um. C1 also
halved the M7 pitch, which gave 0.93%, but its straps took M7 from the links
and the tree builder's trunks (180 clock buffers against 93), and C3 put M7
back at 10.8 um. C3 to C5 each read 1.21% on VSS (7.63 mV, ``u_slice2``) and
1.04% on VDD. Sign-off's own run on the same layout (run F3) read::

  drop/VSS 1.2173 % (at most 2), 7.67 mV at u_slice2 (80.664, 70.303)
  drop/VDD 1.0492 % (at most 2), 6.61 mV at u_slice0 (80.646, 217.687)

so 0.78% of the 2.0% share is left in hand. The map of F3, on the same
scale:

.. image:: images/drop_F3.png
   :width: 407

The partitions keep their contacts with the top's grid (375 VDD and
390 VSS points a slice, 300 and 300 for the stitch), so their feed points are
unchanged.

Not run
-------

C2 was judged on its cell count only. The drop figures above are the
solver's on each layout with F2's power, not sign-off's own run. Of the
layout checks only C5's were run (sign-off's layout and decks groups, 26
minutes): all eight passed, antenna is N/A for the kit, and drc ran on 255 of
the die's 1,271 windows.
