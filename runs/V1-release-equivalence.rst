Run V1: release 1.2's units against release 1.1
==============================================

Release 1.2 changed the RTL of 18 units against revision aa1e49a (release
1.1, folded): the four SRAM wrappers, eight units of the slice and six of the
stitch, the two partitions among them. ``make equivalence-release`` proved 17
of them equal to release 1.1's unit at its ports, each side with its own
submodules. The whole slice was left undecided and rests on the port
comparison. The run was made at revision 22918fa, whose RTL is that of
revision 9553a99 and of run R1.

Each proof synthesizes the release 1.2 unit, checks the netlist against its
own RTL and then against release 1.1's RTL. It starts from two cycles of
``rst_n`` low, after which every input is free, so longer resets are covered.
The memory wrappers have no reset and start from any state. ``scan_en`` is
held at 0, ``scan_out`` is left out on both sides and ``scan_in`` is free.
The parameters are the defaults (``FIT_LANES=1``). Every check had 600 s, and
two proofs ran side by side on two threads each. The target took 9 minutes
8 seconds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Verdict
     - Time (s)
   * - ``ofi_ram_128x64``
     - proved
     - 1
   * - ``ofi_ram_256x128``
     - proved
     - 2
   * - ``ofi_ram_256x32``
     - proved
     - 2
   * - ``ofi_ram_256x34``
     - proved
     - 2
   * - ``ofi_drain``
     - proved
     - 3
   * - ``ofi_fit``
     - proved
     - 17
   * - ``ofi_fit_queue``
     - proved
     - 2
   * - ``ofi_lanes``
     - proved
     - 21
   * - ``ofi_load``
     - proved
     - 2
   * - ``ofi_seed_intake``
     - proved
     - 13
   * - ``ofi_sweep``
     - proved
     - 29
   * - ``ofi_slice``
     - undecided, rests on the port comparison
     - 546
   * - ``ofi_stitch_input``
     - proved
     - 1
   * - ``ofi_stitch_overlap``
     - proved
     - 13
   * - ``ofi_stitch_pack``
     - proved
     - 2
   * - ``ofi_stitch_rows``
     - proved
     - 4
   * - ``ofi_stitch_upsample``
     - proved
     - 3
   * - ``ofi_stitch``
     - proved
     - 314

The times include synthesis and both checks.

Clock gates
-----------

Both releases instantiate the library's integrated clock gate, and the
equivalence checker reads it as the cell that the library describes. A
release 1.2 register on a gated clock is therefore compared with the release
1.1 register that has an enable, and no setting weakens the claim for it. A
first run of the target, which let the checker take each gate as a plain
enable of its flip-flops, gave the same 18 verdicts.

SRAMs
-----

A macro compared at its pins cannot show the wrappers equal. In trials with
the macros as black boxes, ``ofi_ram_256x32`` differed at one point, the
macro's clock pin, and ``ofi_stitch_overlap`` at 709 points, the macros'
clock and address pins among them. The gated clock has no edge in a cycle
with ``ce`` low, where release 1.1's macro sees one, so the function at the
ports rests on a macro that does nothing at an edge with ``ce_in`` low.

The proofs take that as their assumption. Each macro is the bench's model
(``tb/macros/``) with its array cut out at a black box, which gets the access,
write, address and write data in every cycle, each held at 0 when it is not in
use, and returns a free word. The word is taken into the read register at an
edge with ``ce_in`` high, and the read data is unknown after an edge with
``ce_in`` low, as in the bench's model. The checker compares the black box's
inputs in every cycle, so a unit that issues another read or write, or issues
it in another cycle, differs, and so does one that takes a read word in
another cycle than release 1.1, unless release 1.1's is unknown there. An
unknown value of release 1.1 may take any value only in units that hold a
macro. Units without one must match release 1.1's unknown values whatever
they hold.

With the whole arrays (8,192 to 32,768 bits a macro) the checker gave no
answer. ``ofi_ram_256x32`` with the bench's own model was undecided after
300 s, and ``ofi_stitch_overlap`` with arrays that keep their read data after
an edge without a read was undecided after 300 s and after 900 s on four
threads. That last model proved ``ofi_ram_256x32`` in 45 s.

The slice
---------

The whole slice was undecided in 546 s in this run, and again in a trial
with 900 s on four threads. The checker paired most registers of the two
slices, but left 952 without a partner, the lanes' ``store_data`` among them,
and 861 of release 1.1's registers with values that it could not tie down
after the reset. Every changed unit inside the slice is proved on its own,
and ``ofi_slice.sv`` itself adds one gated register (``fit_thresh``) and the
``scan_en`` wiring. Two earlier trials at 900 s on four threads, with another
form of the memory models, also ended without an answer. One let release
1.1's registers without a reset start at whatever values serve, and the other
started them equal to release 1.2's.

``designs/release_traces.txt`` leaves the slice to ``make compare-ports``,
which was run again at revision 22918fa and compared 1,546 ports of 448
instances, the slice's among them, at every edge of the 12 bench runs with
release 1.1's RTL. All were equal.

Bad input
---------

``make equivalence-release-negative`` patches a copy of the drain so that
each ring slot's gate opens on the inverse of the slot's load condition
(``tests/cases/release_drain_gate.patch``), and proves the copy against
release 1.1. The target must fail, and does::

  ofi_drain  different                           3  317 points differ: cl_data[12], cl_data[14], cl_data[15], cl_data[16] and 313 more
  FAIL equivalence-release: 1 of 1 units neither proved nor listed as resting on traces: ofi_drain (different)

A prover whose output holds no result line, and the slice at a budget of
20 s with no units listed for the port comparison, were also seen to fail the
target (error and undecided).

Not checked
-----------

* ``FIT_LANES=2``, the other width that the cell counts report, was not
  proved.
* Shift mode (``scan_en`` at 1) and the scan chains are not compared.
* Equality rests on macros that ignore edges with ``ce_in`` low, which the
  libraries can't show. The bench's read check (``tb/checks/``) finds a read
  word taken after such an edge in the four-state runs.
* In the units that hold a macro every unknown value of release 1.1 may take
  any value, the defaults of its case statements as well as the read data.
* Pulses of the clock gates are guarded against only as far as the checker
  does so by default. Their timing is sign-off's.
* The top's RTL is unchanged and was not proved.
