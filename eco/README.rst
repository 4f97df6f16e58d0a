Functional ECOs
===============

A functional ECO changes the routed top of a released revision without
rebuilding its database: the released RTL, bench, model, constraints and flow
scripts stay as they are, so that make still rebuilds the release, and the
change is carried by patches and a scripted stage on the routed database. The
partitions, pins, outline and clock tree stay the release's.

No ECO is pending. Release 1.1 (the register IRQ_STATUS) was built this way
(run E1) and has since been folded into the sources.

Adding an ECO
-------------

An ECO consists of:

* one or more patches ``eco/*.patch``, applied in name order with no fuzz to a
  copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/ofi_top_eco/src``;
* ``designs/ofi_top_eco.json``, the top's design description with its files
  taken from that copy;
* ``signoff/ofi_top_eco.toml``, which includes the top's locked limits, holds
  a ``[frozen]`` table against the release's ``build/ofi_top/final.def`` and
  sets goals for cells added and removed and nets rerouted, derived from the
  synthesised cones before the first layout run.

While ``eco/`` holds a patch, ``make signoff`` also builds the ECO after the
release levels and signs it off, and ``make ci`` runs its design checks and
early checks. With no patch, neither does.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-sources``
     - copies the sources and applies the patches
   * - ``synth-eco``
     - synthesises the patched top as the release's top is synthesised
   * - ``cones-eco``
     - ``cones.py``: finds the changed endpoints and writes the new cones as edits
   * - ``final-eco``
     - ``eco.tcl`` on the release's ``6_final.odb``, then the flow's final
       report, parasitics and GDS merge with the partitions' GDS
   * - ``views-eco``
     - the top's LEF and timing views, one corner a session
   * - ``equivalence-eco``
     - the ECO's routed netlist against the patched RTL, partitions as black boxes
   * - ``checks-eco``
     - the project's own checks on the ECO's top with the release's partitions
   * - ``handoff-eco``
     - the hand-off kit with the ECO's top
   * - ``cones-eco-negative``
     - the cone search on two equal netlists, which must fail; ``make signoff``
       runs it whether or not an ECO is pending

Stage scripts
-------------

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
routes those nets alone, with the antennas checked again. Fill is placed again
and the supplies connected. This routing is the procedure that the recovery
stage uses for the nets it changes (Layout flow, section Routing). The
placement, the clock tree and the other wires of the release stay as they are.

The top carries no spare cells, so every ECO adds cells to the base layers
and needs a new mask set for them.

Release 1.1
-----------

Release 1.1 added IRQ_STATUS at 0x01C (EVENTS AND IRQ_ENABLE) to release 1.0.
Its patched cones held 97 cells and read 51 boundary nets, which set the goals
of at most 107 cells added, 98 removed and 261 nets rerouted. Run E1 (one
``make signoff`` of revision 1980933 from a clean checkout) gave SIGNOFF PASS
with 97 cells added, 20 removed, 0 resized or moved and 228 nets rerouted,
setup +63.6 ps (func SS) and hold +15.3 ps (func FF), the same as release 1.0
within 0.03 ps. Revision 702319d holds its patches and sign-off configuration,
and ``make signoff`` there rebuilds release 1.0 and the ECO.
