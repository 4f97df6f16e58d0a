Run E1: release 1.1, the IRQ_STATUS ECO
=======================================

Run E1 is one ``make -j2 signoff`` from a clean checkout of revision 1980933,
with an empty build folder. It rebuilt release 1.0 from its committed files,
signed off the slice, the stitch and the top, ran the project's checks, then
built the ECO of release 1.1 on the rebuilt routed top (``eco/README.rst``),
wrote its views, ran its equivalence step, signed it off with
``signoff/ofi_top_eco.toml`` and ran the project's checks on its top. It took
83 minutes (4,985 s) and ended with exit 0.

The release's design files are unchanged. This command, against the release's
revision, prints nothing::

    git diff --stat 05e2965 1980933 -- rtl tb model constraints \
        flow/common flow/ofi_slice flow/ofi_stitch flow/ofi_top tools/synth.tcl tools/tools.mk

Finding the change
------------------

The cone search compared the 4,330 endpoints of the two synthesised tops
(register inputs, partition inputs and output ports). Exactly five differ,
the D inputs of ``u_apb_regs.apb_prdata[4:0]``. Every endpoint whose cone
reads at most 28 boundary bits was compared over all their values. The 40
wider ones, the upper bits of the four core counters, were compared over
16,384 random values and found equal; the sign-off equivalence below proves
them.

.. code-block:: text

    endpoints compared 4330
    endpoints changed 5
    endpoints_random 40
    cone_cells 97
    cone_boundary 51
    released_cone_cells 89

The patched top synthesised to 5,760 cells against the release's 5,746. The
97 cells of the five new cones are more than that difference, because each
cone is copied whole, with the decode of the address that the release's
cones also hold.

The ECO
-------

.. code-block:: text

    summary added 97 removed 20 moved 0 rerouted 209

The new cells were placed at the mean of their neighbours and legalised with
every other cell locked: a total displacement of 39.1 um, at most 1.8 um. The
incremental route began with 48 violations and ended with none after three
passes, and the antenna check found none. The router's own timer read the new
cones at +881 ps setup and +54 ps hold before routing, so no repair was run.

.. image:: images/ofi_top_eco_routed.png
   :width: 480
   :alt: routed top of release 1.1, which looks as release 1.0's at this scale

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Drop
   * - ofi_slice
     - SIGNOFF PASS, 28 checks
     - +25.9
     - +9.6
     - 0.33%
   * - ofi_stitch
     - SIGNOFF PASS, 28 checks
     - +78.0
     - +8.1
     - 0.44%
   * - ofi_top, release 1.0
     - SIGNOFF PASS, 29 checks
     - +63.6
     - +15.4
     - 1.22%
   * - ofi_top_eco, release 1.1
     - SIGNOFF PASS, 30 checks
     - +63.6
     - +15.3
     - 1.22%

``make checks`` passed 10 of 10 on the release and 10 of 10 on the ECO's top.
The ECO's lines from its report:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 59 s
            note: placement: frozen.except allows 20 changes
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  rtl          6 of 6 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 703 s
    PASS  goals        6 of 6 items passed, 0 s
    goals cells_added 97 (at most 107)
    goals cells_removed 20 (at most 98)
    goals nets_rerouted 228 (at most 261)
    ir drop/VSS 1.2173 % (at most 2), 7.67 mV at u_slice2 (80.664, 70.303)
    SIGNOFF PASS ofi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The flow's equivalence step proved 941 points of the ECO's routed netlist
(168 outputs and 773 partition pins) equal to the patched RTL. Run against the
release's RTL it fails at ``apb_prdata[0]``. Sign-off's equiv and rtl checks
proved every point of the ECO's top, none on random cycles; the slice's 320
points on random cycles stand as in release 1.0. The mutant draw on the patched
top caught 29 of 30 and 16 of 20, as release 1.0's did, with the same
survivors. Coverage was 100% of lines and 99.4% of branches.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Path
   * - setup, func SS
     - +63.595 ps
     - +63.591 ps
     - ``s_seed_tvalid`` to ``u_dispatch.ahead[2]``, both
   * - hold, func FF and shift FF
     - +15.357 ps
     - +15.332 ps
     - ``apb_pwdata[27]`` to ``u_apb_regs.fit_thresh[27]``, both
   * - setup, shift SS
     - +650.7 ps
     - +645.4 ps
     - ``u_apb_regs.read_select[1]`` to ``u_read_cross.value[6]``, both
   * - setup, shift FF
     - +891.2 ps
     - +888.8 ps
     - the same path
   * - flat hold, ``pclk`` at FF
     - +16.9 ps
     - +16.7 ps
     -

The paths that moved were not touched by the ECO: no cell on them was
added, removed or resized and none of their nets was rerouted. On the shift
path the net after ``read_select[1]`` rose from 3.44 to 3.49 fF and the net of
``_06650_`` from 3.05 to 3.55 fF, which took 5.3 ps. Their pins are unchanged,
so the rise is in their extracted wire capacitance, most likely coupling to new
wires routed beside them. Which wires lie beside them was not checked. Every
other worst path in both modes at SS and FF, output paths included, moved by
0.1 ps or less.

Not run
-------

* ``make handoff-eco`` was added after the run and was then run on E1's build
  (revision cdd5d72): PASS, 33 files, with flat timing and the budget report
  on the ECO's top.
* The cone search's negative case was added after the run and run on E1's
  build: it fails as it must.
* No hold or setup repair was run in the ECO, since the router's timer read
  the new cones at +881 ps setup and +54 ps hold before routing.
