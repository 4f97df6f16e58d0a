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

Release 1.3.1 is pending here. It changes the slice and the top; the stitch
keeps its release 1.3 views. What it changes is specified in
doc/interface.rst, section Release 1.3.1.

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
     - ID 0x4F464902
   * - ``20-fit-model.patch``
     - the model's fit rule and ID, and the directed frame 10 in the case
       generator
   * - ``30-bench.patch``, ``31-frame-bench.patch``
     - the top bench's ID, its ``fit_cutoff`` test, and the case folder as a
       plusarg in both benches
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

Cells that a change leaves without a load stay in place with their inputs on
their nets, so that no other net is routed again. In release 1.3.1 none is
left without a load: each change ANDs or ORs a term into an existing net.

Release 1.3.1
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
     - 4,330 (175)
     - ``u_apb_regs.apb_prdata[0]``, ``apb_prdata[1]``
     - 62, 33
     - 61

The patched slice drops five registers, ``u_lanes.held_list[12:8]``, the low
cost bits of a list's entry 0, whose only reader was the test of entry 0 for
cost 255. Under the new rule that test is implied by the exponent test, since
cost 255 has exponent 0. In the layout the registers stay, and their test is
masked by the new term.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

A full synthesized cone would take 16 slice cells and 62 top cells, and the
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

Top. An ID read is an access in its first cycle that is no write, at word 0.
``find_nets.py`` finds three released nets by function: the load of the
local read data (``start & !pwrite``) and the two halves of the word 0
decode (``paddr[11:4] == 0``, ``paddr[3:2] == 0``). In reset ``prdata[0]``'s
old next state is 0, and an ID read out of reset sets it, so

``id = AND3(load, upper, lower)``, ``D0 = AND2(old0, INV(id))``,
``D1 = AO21(old0, id, old1)``

take an ``AND3x1``, an ``INVx1``, an ``AND2`` and an ``AO21``. The APB
registers run on the 100 MHz ``pclk``, with more than 900 ps of room on nine
ends in ten, so the spares' delay is far inside it.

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
     - 4
     - 0 each
     - at most 24: at most 12 nets whose pins change (three found nets, two
       old next states, four new nets, up to three tie nets) and as many again

Earlier releases
----------------

Release 1.1 (the register IRQ_STATUS) was built as an ECO that added 97 cells
to the routed top of release 1.0 (run E1), and has since been folded into the
sources. Revision 702319d holds its patches and sign-off configuration, and
``make signoff`` there rebuilds release 1.0 and that ECO.
