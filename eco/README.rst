Release 1.1: IRQ_STATUS
=======================

Release 1.1 adds one read-only register to the APB map of release 1.0
(revision 05e2965) and changes nothing else at the ports, in the partitions or
in the floorplan. It is built as a functional ECO on the routed top of release
1.0, because the partitions, the pins and the outline are already in the chip's
floorplan.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x01C
     - IRQ_STATUS
     - RO
     - 0
     - bits 4:0 are EVENTS AND IRQ_ENABLE, bit for bit; bits 31:5 read 0

A read returns both registers as they stand at the edge that ends the read's
setup phase, as a read of EVENTS does, and a write has no effect and no error.
``irq`` stays the registered OR of the same five bits, so it equals the OR of
the value read throughout the access phase. The specification (Registers, in
the interface document) carries the register.

Patches
-------

The sources of release 1.0 stay as they are, so that make still rebuilds its
database. Each change is a patch, applied in this order to a copy of ``rtl/``,
``tb/`` and ``model/`` in ``build/ofi_top_eco/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``irq_status_rtl.patch``
     - one case item in ``ofi_apb_regs``: word 0x007 reads ``events & irq_enable``
   * - ``irq_status_model.patch``
     - the register map in the reference model (offsets, access, reset values,
       IRQ_STATUS, read-only and unmapped offsets), with its self-test
   * - ``irq_status_bench.patch``
     - the test ``irq_status``, checks of IRQ_STATUS in ``registers``,
       ``apb_reset`` and ``min_reset``, and a check of ``irq`` against bits 4:0
       of every IRQ_STATUS read; 0x01C leaves the list of unmapped offsets

The bench of the patched top runs ``irq_status`` in place of a fifth
``min_reset`` run: the sweep of reset points is spread over four runs, so that
the bench stays at twelve runs.

Make
----

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-sources``
     - copies the sources and applies the patches with no fuzz
   * - ``synth-eco``
     - synthesises the patched top as the release's top was synthesised
   * - ``cones-eco``
     - ``cones.py``: finds the changed endpoints and writes the new cones as edits
   * - ``final-eco``
     - ``eco.tcl`` on the release's ``6_final.odb``, then the flow's final
       report, parasitics and GDS merge with the partitions' GDS of the release
   * - ``views-eco``
     - the top's LEF and timing views, one corner a session
   * - ``equivalence-eco``
     - the ECO's routed netlist against the patched RTL, partitions as black boxes
   * - ``checks-eco``
     - the project's own checks on the ECO's top with the release's partitions

``make signoff`` builds the release and the ECO and signs off both.
Every stage is redone when the content of its inputs changes.

``cones.py`` simulates both synthesised netlists with the same values on every
cone boundary: ports, register outputs and partition pins, which keep their
names. An endpoint whose cone reads at most 28 boundary bits is compared over
every value of them. A wider one (the upper bits of the four 32-bit core
counters) is compared over 16,384 random values, some of them weighted towards
0, and is listed in ``build/ofi_top_eco/eco/cones.txt``. The sign-off equivalence
then proves the whole ECO netlist against the resynthesised patched top.

``eco.tcl`` takes the cones from the patched netlist and adds them to the
database, with the nets of their boundary found by register and port name. It
connects each changed register's D pin to its new cone and removes, back from
the register's old input, every gate that then drives nothing. The new cells
are placed at the mean of their neighbours and legalised with every other cell
locked. Wires are destroyed only on nets whose pins changed, and the router
routes those nets alone. Fill is placed again and the supplies connected. The
placement, the clock tree and the other wires of the release stay as they are.

Bounds
------

The goals of the ECO's sign-off configuration were set from the synthesised
cones before the first layout run. The patched netlist's cones of the five
changed registers (``apb_prdata[4:0]``) hold 97 cells and read 51 boundary
nets, and the release's cones of the same registers hold 89 cells.

.. list-table::
   :header-rows: 1

   * - Goal
     - Derivation
     - Max
   * - ``cells_added``
     - 97 cone cells, plus 10% for hold buffers or antenna diodes
     - 107
   * - ``cells_removed``
     - at most the release's 89 cone cells, plus 10% for buffers the layout put
       into them
     - 98
   * - ``nets_rerouted``
     - 97 new nets, 51 boundary nets and the 89 output nets of the release's
       cones, plus 10%
     - 261

Results
-------

Run E1 (see the runs folder) rebuilt release 1.0 from a clean checkout, built
the ECO on its routed top and signed both off in one ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F4)
     - Release 1.1 (E1)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - cells added, removed, resized, moved
     - 
     - 97, 20, 0, 0
   * - nets rerouted
     - 
     - 228
   * - setup, func SS (ps)
     - +63.6
     - +63.6
   * - hold, func FF (ps)
     - +15.4
     - +15.3
   * - drop (of 2.0%)
     - 1.22%
     - 1.22%
   * - cells in the top, taps and fill left out
     - 10,856
     - 10,933
   * - equivalence step (points proved)
     - 
     - 941

The frozen check found no change to ports, pins, pin order, outline or clock
tree, and no kept cell moved; the 20 swept gates are listed under its
exceptions. The project's checks on the ECO's top passed 10 of 10. The cone
search's negative case (the release's netlist against itself), added after
the run, was run on E1's build and failed as it must.
