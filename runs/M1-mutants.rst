Run M1: the mutants that survived run F2
========================================

Run F2's mutant check left 14 survivors: 3 and 3 of the slice, 1 and 2 of
the stitch and 1 and 4 of the top, in the plain and control draws. Each was
traced in the RTL and written into a copy of its file, and each copy was
either run against the benches or proved against the frozen RTL. The RTL and
the draw are unchanged, and M1's draw equals F2's at every level.

Stitch mutant 30 was the only one that the specification rules out. It
raises ``st_frame_done`` with the frame's last beat but one whenever the
pixel rows of the last block have an even number of beats, which the top
bench cannot see: the top holds the pulse until the frame's last beat leaves
``m_flow``. A bench of
``ofi_stitch`` alone (``tb/ofi_stitch_tb.sv``) now sends two one-tile frames,
compares every beat with the upsampling rules and holds the last two beats of
each frame at ``fo_``. Sign-off runs it with the stitch's mutants, and it
fails on mutant 30::

  BENCH FAIL st_frame_done 1 after beat 1023 of frame 0, expected 0 (1241.371 ns, cycle 1105)

It passes on the frozen RTL in the sign-off's Verilator build and in the
four-state simulator. The specification now gives the cycle of the pulse
(Partition ports).

Proofs
------

The other 13 change nothing at the ports of the unit that holds them, under
the inputs that the specification allows. The equivalence checker was tried
first, from reset, through ``tools/mutant_proof.sh``. On slice mutants 23 and
109 and top mutant 100 it found no relation between the registers of the two
designs within its budget (455, 355 and 301 s) and gave no answer, so open
tools stood in for this step. ``scripts/mutant_miter.py`` builds both
units with Yosys, joins them on shared inputs, starts every register of both
at 0, holds the reset for two cycles and then leaves it free, and asks ABC's
``dprove`` whether any output ever differs. Where it stops undecided, ABC's
``pdr`` searches the reduced miter again. A memory macro is cut out at its
pins: its writes must match, its reads need not, and its read data is shared
only where both designs read the same word. The inputs are free except for
three limits taken from the specification:

* ``s_edge_`` and ``s_seed_`` keep a beat until it is taken (AXI4-Stream),
  and a reset frees them;
* ``sx_tile`` is held from a tile's first node to its last;
* the stitch's reset lasts at least two cycles, far less than its minimum
  length.

The script was seen to fail on stitch mutant 30, which it reports as not
equivalent (exit 1) within a second.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Unit and limits
     - Fate
   * - slice
     - 23 (all)
     - ``cand_valid`` out of reset set
     - ``ofi_sweep``
     - proved equivalent (checker undecided)
   * - slice
     - 27 (all)
     - bit 2 of ``cand_edge`` inverted at its output
     - ``ofi_sweep``
     - proved equivalent
   * - slice
     - 28 (all)
     - bit 110 of ``pre_up`` inverted at its output
     - ``ofi_sweep``
     - undecided, a miss
   * - slice
     - 94 (control)
     - the divider's case taken in every cycle
     - ``ofi_fit``, clock gates stepped
     - not proved, a miss (below)
   * - slice
     - 105 (control)
     - ``write_valid`` inverted as it is loaded or held
     - ``ofi_slice``, clock gates stepped
     - undecided, a miss
   * - slice
     - 109 (control)
     - ``head_stale`` equal to ``head_valid``
     - ``ofi_seed_intake``
     - proved equivalent (checker undecided)
   * - stitch
     - 30 (all)
     - frame-done flag on the last beat but one
     - ``ofi_stitch``
     - caught by ``ofi_stitch_tb``, run ``seed=1``
   * - stitch
     - 92 (control)
     - ``left_addr`` loaded without a write and held through one
     - ``ofi_stitch``, ``sx_tile`` held
     - proved equivalent
   * - stitch
     - 95 (control)
     - ``top_pending`` without its reset
     - ``ofi_stitch``, ``sx_tile`` held, reset of two cycles
     - proved equivalent
   * - top
     - 7 (all)
     - ``active`` of ``u_slice1``'s seed intake without its reset
     - ``ofi_slice``, clock gates stepped
     - undecided, a miss
   * - top
     - 93 (control)
     - the row's place taken from every node but the first
     - ``ofi_stitch``, ``sx_tile`` held
     - undecided, a miss
   * - top
     - 94 (control)
     - ``tile_y0`` out of reset at 32
     - ``ofi_dispatch``, streams held
     - proved equivalent
   * - top
     - 100 (control)
     - entry 3 of ``u_slice2``'s seed queue written without a pop
     - ``ofi_seed_intake``
     - proved equivalent (checker undecided)
   * - top
     - 105 (control)
     - ``seed_sent_slice`` loaded but on a tile's first seed
     - ``ofi_dispatch``, streams held
     - proved equivalent

Slice mutants 27 and 28 rest on the same fact: ``cand_edge`` and ``pre_up``
are loaded at a slot end and read only at the next, and slots are two or four
cycles, so the inverted hold path flips them an even number of times before
use. The proof of 27 took 3 minutes. For 28 ``dprove`` stopped undecided
after 744 s, ``pdr`` on the reduced miter (1,631 latches) after 1,200 s and
k-induction with unique states at frame 14 after 800 s.

Slice mutant 94 differs at the ports of ``ofi_fit`` in the first cycles after
reset. The divider's clock gate is open during reset, so the mutant's case
flags, loaded in every cycle, reach ``flow_zero`` while the frozen fit still
holds their start value, and the fit's data outputs show it before any node
is valid. Whether a port of the slice can show it was not proved.

Slice mutant 105 writes the list of node 0 again at the start of the next
tile, and after a reset a stale list to a stale address. The drain has read
that word before the write, and the first sweep reads no list that it has
not written itself, so only the banks' pins differ. The proof takes the whole slice,
with its clock gates stepped by the clock's own samples, and ``dprove`` gave
no answer in 1,500 s.

Top mutant 7 leaves ``u_slice1``'s seed intake running after a reset, so
it can fetch seeds before the next tile starts, which resets its pointer,
queue and node count. The proof needs the slice for the same reason as 105,
and ``dprove`` gave no answer in 1,200 s.

Top mutant 93 left 7,230 latches after ``dprove`` (781 s, undecided), and
``pdr`` gave no answer in 1,200 s. ``current_place`` differs only between a
row's first and second node, but the proof needs that relation, which no
equivalence of registers carries.

Caught counts
-------------

Each level's mutant check was run from a clone at this revision with its own
output folder (``--only design,bench,mutants``). The draw equals F2's at every
level, and so does every verdict but stitch mutant 30's.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - F2
     - M1
     - Check time in M1
   * - slice
     - all
     - 27 of 30
     - 27 of 30
     - 292 s at 3 jobs
   * - slice
     - control
     - 17 of 20
     - 17 of 20
     -
   * - stitch
     - all
     - 29 of 30
     - 30 of 30
     - 171 s at 2 jobs
   * - stitch
     - control
     - 18 of 20
     - 18 of 20
     -
   * - top
     - all
     - 29 of 30
     - 29 of 30
     - 650 s at 3 jobs
   * - top
     - control
     - 16 of 20
     - 16 of 20
     -

The proofs do not count in the sign-off's figures: it replaces only mutants
that its own proof settles. The new bench costs CI one build of about 20 s in
the stitch's coverage and mutant checks and runs of 0.05 and 0.12 s for each
stitch mutant that the top bench leaves, well under a minute in all.

Not checked
-----------

* The stitch bench does not count at a release. Sign-off's note says so::

    note: all: 96.7% by the design's own bench alone, which is what binds at a release

* Every proof starts all registers of both designs at 0, as the sign-off's
  own proofs do, and an x of the RTL takes a fixed value in each design.
  Other start states were not covered.
* A proof covers the mutant's unit. Outside the three limits above every input
  of the unit is free, which allows more than the specification does.
* Slice mutants 28, 94 and 105 and top mutants 7 and 93 are misses. By the
  reasoning above no test within the specification can see them, and no proof
  was made.
