Functional ECOs
===============

A functional ECO changes routed levels of a released revision without
rebuilding their databases. The released RTL, bench, model, constraints and
flow scripts stay as they are, so that ``make`` still rebuilds the release,
and the change is carried by patches and a scripted stage on each changed
level's routed database. Release 1.3 carries spare cells in the base layers of
every level (doc/plan.rst, Spare cells), so an ECO from release 1.3 on is made
on the metal layers alone: it joins spares to the logic and routes the
changed nets again, and adds, removes, moves and resizes no cell.

Release 1.3.2 is pending here. It changes the slice, with release 1.3.1's
fit rule, and the top, with release 1.3.2's ID and CONFIG_PENDING; the
stitch keeps its release 1.3 views. What it changes is specified in
doc/interface.rst, sections Release 1.3.1 and Release 1.3.2.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``10-fit-rtl.patch``
     - the fit rule in ``ofi_fit``: ``seed_rd`` reads an entry only where its
       exponent is above 0
   * - ``11-id-rtl.patch``
     - ID 0x4F464903
   * - ``12-pending-rtl.patch``
     - CONFIG_PENDING in ``ofi_cfg_cross`` no longer masked while the APB
       domain sees the core in reset
   * - ``20-fit-model.patch``
     - the model's fit rule and ID, and the directed frame 10 in the case
       generator
   * - ``30-bench.patch``, ``31-frame-bench.patch``
     - the top bench's ID, its ``fit_cutoff`` test, and the case folder as a
       plusarg in both benches
   * - ``32-pending-bench.patch``
     - the top bench's ``config_pending`` test, and STATUS read in full
       where the core is held in reset
   * - ``cones.py``
     - the changed endpoints and their synthesized cones, from the release's
       and the patched synthesis
   * - ``find_nets.py``
     - the nets of a routed netlist that carry given functions, found by
       simulation
   * - ``spare_eco.tcl``
     - the ECO stage on a released routed level
   * - ``ofi_slice.tcl``, ``ofi_top.tcl``, ``ofi_top.nets``
     - each level's edits, and the functions whose nets the top's edits take

The patches are applied in name order with no fuzz to one copy of ``rtl/``,
``tb/`` and ``model/`` in ``build/eco/src``, and the patched case generator
writes every frame case of the patched bench into that copy. The directed
frame (``tests/cases/frame_10.*``) is committed as the patched generator
writes it, and the copy's stage fails if the two differ. Each changed level
has its own design description (``designs/LEVEL_eco.json``) and sign-off
configuration (``signoff/LEVEL_eco.toml``). While ``eco/`` holds a patch,
``make signoff`` builds the ECO of every level that has such a configuration
after the release levels and signs it off, and ``make ci`` runs its design
and early checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``eco-sources``
     - copies the sources, applies the patches, writes the cases
   * - ``synth-LEVEL_eco``
     - synthesizes the patched level as the release's level is synthesized
   * - ``cones-LEVEL_eco``
     - ``cones.py`` on the release's and the patched synthesis
   * - ``final-LEVEL_eco``
     - ``spare_eco.tcl`` on the release's ``6_final.odb``, then the flow's
       final report, parasitics and GDS; the top's GDS is merged with the
       slice's after its ECO and the stitch's as released
   * - ``views-ofi_slice_eco``
     - the slice's LEF and timing views, one corner a session
   * - ``equivalence-LEVEL_eco``
     - the level's routed netlist against the patched RTL
   * - ``checks-eco``
     - the project's own checks on the levels of the ECO's design
       (``build/eco/levels``)
   * - ``handoff-eco``
     - the hand-off kit of the ECO's design
   * - ``cones-eco-negative``
     - the cone search on two equal netlists, which must fail; ``make
       signoff`` runs it whether or not an ECO is pending

The stage
---------

``spare_eco.tcl`` loads the released routed level and sources the level's
edits. The edits find the registers by name and the nets by the pins on them,
or by function (``find_nets.py``), and take spares with ``take_spare``: the
nearest free spare of a kind to the cell that it joins, which must lie within
the reach that the plan's Spare cells gives that kind in that cell's region.
A spare input is cut from its cluster's tie and joined to a net, a spare
output gets a new net, and a load is moved from its old net to the new one.
Only the nets whose pins changed lose their wires. The router routes them
alone on M1 to M6, and cures antennas with metal bridges
(``-bridge_antennas``), since a diode is a cell of the base layers. Fill stays.
The stage then compares every cell's master, place and orientation with the
start and stops if one was added, removed, moved or resized. It writes the
spares that it took, with the cell each joins, its distance and its reach
(``spares_used.txt``), and ``scripts/spare_report.py --used`` holds that list
to the plan in ``make checks``.

A gate input can also be moved from one existing net to another, where that
alone makes the change. Cells that a change leaves without a load stay in
place with their inputs on their nets, so that no other net is routed again.
In release 1.3.2 none is left without a load.

Release 1.3.2
-------------

Changed cones
~~~~~~~~~~~~~

``make cones-LEVEL_eco`` compares every register input and output port of the
released and the patched synthesis, over every value of its cone's boundary
where that is at most 20 bits and over 16,384 random values otherwise. The
sign-off equivalence then proves each routed level against its patched RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Ends compared (by random values only)
     - Changed ends
     - Patched cones: cells, boundary bits
     - Released cones: cells
   * - slice
     - 10,263 (1,962)
     - ``u_lanes.g_lane[0].u_fit.seed_rd``
     - 16, 16
     - 19
   * - top
     - 4,330 (176)
     - ``u_apb_regs.apb_prdata[1]``
     - 51, 27
     - 48

The patched slice drops five registers, ``u_lanes.held_list[12:8]``, the low
cost bits of a list's entry 0, whose only reader was the test of entry 0 for
cost 255. Under the new rule that test is implied by the exponent test, since
cost 255 has exponent 0. In the layout the registers stay, and their test is
masked by the new term.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

A full synthesized cone would take 16 slice cells and 51 top cells, and the
kinds of neither match a cluster. Each change is instead made where it joins
the released logic, with the fewest spares.

Slice. In the released layout ``seed_rd``'s next state is
``(A1 | A2) & B & C`` of one ``OA211``, where C (the empty test of entry 0)
carries ``seed_rd``'s tightest path and B has 98 ps of room at SS
(placement estimate). The exponent's next state (``read_exp``'s D inputs) is decoded
85 um below ``seed_rd``, at the seed memory's pins. The new term is

``above_zero = NAND2(NOR2(exp[2], exp[0]), !exp[1])``

with ``!exp[1]`` the input of the inverter that drives ``exp[1]``, and it is
ANDed into B with an ``AND2``. This takes a ``NOR2`` and a ``NAND2`` of the
cluster nearest ``read_exp[0]`` (``c07``, 21 and 22 um, reach 67 and 66 um)
and an ``AND2`` of the cluster nearest the ``OA211`` (``c12``, 17 um, reach
57 um), and cuts one tie net in each cluster. A first mapping that ORed the
exponent near ``seed_rd`` and ANDed at its D input lost 59 ps, because the
OR took ``exp[1]`` from a weak inverter over 85 um and the AND sat on the
tightest path (run E2).

Top. Both changes meet in ``apb_prdata[1]``'s next state. ``find_nets.py``
finds the released nets by function. STATUS bit 1 is one term of that next
state, a gate whose inputs carry the STATUS decode (word 4), ``pend | req``
and the core seen running (the core state synchroniser's output), one each.
Moving that gate's running input onto the decode net drops the mask with no
cell. An ID read is an access in its first cycle that is no write, at word
0: the load of the local read data (``start & !pwrite``) and the two halves
of the word 0 decode (``paddr[11:4] == 0``, ``paddr[3:2] == 0``). Bit 0 of
the ID stays 1. In reset ``prdata[0]``'s next state is 0, and an ID read out
of reset sets it, so

``id = AND3(load, upper, lower)``, ``D1 = AO21(old0, id, old1)``

take an ``AND3x1`` and an ``AO21`` of the APB cluster ``c00`` (4.2 and
10.7 um, reach 195 and 233 um). The APB registers run on the 100 MHz
``pclk``, and ``apb_prdata[1]`` keeps 877.6 ps of setup slack at the
stage's estimate (954.7 ps before).

Goals
~~~~~

Written into the ECO configurations before the first release run:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Cells added, removed, resized, moved
     - Nets routed again (``nets_rerouted``)
   * - slice
     - 3
     - 0 each
     - at most 18: the 9 nets whose pins change (three exponent nets, B's
       net, three new nets, two tie nets) and as many that the router may move
       to make way
   * - top
     - 2
     - 0 each
     - at most 22: at most 11 nets whose pins change (the running and decode
       nets, three found nets, two old next states, two new nets, up to two
       tie nets) and as many again

Earlier releases
----------------

Release 1.3.1 changed the top's ID alone, to 0x4F464902, with four spares of
the same cluster, and its slice is release 1.3.2's. Release 1.3.2's top
replaces that ECO and is made on release 1.3's top as well. Revision 2616dcf
holds release 1.3.1's patches and scripts, and ``make signoff`` there
rebuilds release 1.3 and its ECOs.

Release 1.1 (the register IRQ_STATUS) was built as an ECO that added 97 cells
to the routed top of release 1.0 (run E1), and has since been folded into the
sources. Revision 702319d holds its patches and sign-off configuration, and
``make signoff`` there rebuilds release 1.0 and that ECO.
