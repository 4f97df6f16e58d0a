Run M3: the last four survivors of release 1.2's mutant draw
============================================================

Run M2 left four mutants of draw R2 with neither a test nor a proof: slice 94
and 107, stitch 105 and top 21. By its analysis none of them changes what
its level's ports show under the inputs that the specification allows, so no
bench of the slice, the stitch or the top can catch them. Each does change the ports of a
smaller unit inside the level. Slice 94 is now proved equal to the RTL at the
lanes, and the other three are caught by new benches of the sweep, the
stitch's overlap unit and the fit's result queue. The RTL, the draw and the
locked benches are unchanged (``signoff lock``: LOCK PASS).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Unit
     - Answer
   * - slice 94
     - the divider's case flags loaded in every cycle
     - ``ofi_lanes``
     - proved equivalent by induction, 54 s on one thread
       (``make mutant-proofs``)
   * - slice 107
     - ``write_valid`` loaded inverted
     - ``ofi_sweep``
     - caught by ``tb/ofi_sweep_tb.sv``, case ``mutant_slice_107``
   * - stitch 105
     - ``top_capture`` stuck at 1 at the capture gates
     - ``ofi_stitch_overlap``
     - caught by ``tb/ofi_stitch_overlap_tb.sv``, case ``mutant_stitch_105``
   * - top 21
     - ``u_slice2``'s result gate of queue entry 3 open out of reset
     - ``ofi_fit_queue``
     - caught by ``tb/ofi_fit_queue_tb.sv``, case ``mutant_top_21``

Slice 94 at the lanes
---------------------

The mutant loads the divider's ``zero`` and ``fallback`` in every cycle
rather than at phase 2. The divider reads them only at phase 3, when both
designs hold phase 2's values, and in reset, when the case gate is open.
After a reset the two designs differ in the divider's registers until the
first phase 3. Queue entries loaded in reset differ as well, since their
gates are open there too. The fit pushes a result only from the fifth slot
after reset, by which time phase 3 has passed.

Run M2's proofs at the divider and at the fit stopped undecided, and the
divider's rested on limits read from the fit. The proof is now made at the
lanes, which contain the fit, its divider and queue, and the store words that
turn results into list bank writes. The lanes' inputs are left free, so no
limit from a neighbour is needed. Equal lanes ports mean equal slice ports,
since the slice has one lane (``FIT_LANES`` is 1) and the list banks then
receive the same writes. The fit's sums and solver are cut out: their inputs
come only from the fit's phase, node position and seed reads, which the
mutant does not touch, so their outputs are inputs that both designs share.

``scripts/mutant_miter.py`` gained an invariant that is proved together with
the ports by induction over one cycle (Yosys ``sat -tempinduct``, from all
registers at 0 and a reset of two cycles that can come again at any time).
Every register of both designs is equal in every cycle, except for those
listed in the environment, for which the invariant states:

* the fit's phase is equal in both designs, and at phase 3 so are
  ``zero`` and ``fallback``;
* once a phase 3 has passed since reset, every register that the case
  flags load is equal (divisor, numerator states, signs and the result's
  flags), and until then no slot of the fit is valid and the phase is below 4;
* the entries written since reset form a run from entry 0, the push and pop
  places and the count follow from it, and a queue that holds a result has
  its head in a written entry;
* every written entry and each of the four store words is equal.

The property is the ports compared in every cycle, with the invariant. The
base case and the induction step both held (318,940 variables and 807,277
clauses in the step)::

    Base case for induction length 1 proven.
    Induction step proven: SUCCESS!
    ofi_slice mutant 94 of R2 in ofi_lanes: equivalent (induction)

It took 50.4 s and then 54.1 s on one thread. The same proof with the flags
loaded at phase 1 (``tests/cases/proof_divider_phase.json``, run by ``make
mutant-proofs-negative``) changes every node's case, and ends without a proof
in 24.8 s and 28.5 s::

    ofi_slice mutant 94 of R2 in ofi_lanes: no answer (the induction step fails)

Only an environment with an invariant takes the miter's new paths. Three of
run M2's proofs were run again with the changed miter and still end proved
(stitch 104 in 15.7 s, top 8 in 58.4 s, top 99 in 1.8 s), and stitch 30 still
ends not equivalent (10.9 s).

Slice 107: the sweep
--------------------

The mutant loads ``write_valid`` inverted in every cycle, so between slot
ends it flips and is right again at each slot end, except in the first slot
after a start. There the sweep writes ``loop_list`` to ``write_raster``, which
after a tile is node 0's list written to raster 0. In the slice, the drain has
read that word before the start, and the first sweep writes it again before
anything reads it, so the slice's ports never show the write.

``tb/ofi_sweep_tb.sv`` runs the sweep alone over two tiles, with seed lists
always valid, no drain and random memory data. It checks that the first
sweep's k-th write of a tile goes to raster k after node k's seeds were
taken, and that a tile has 1,024 takes and 4,096 writes. It passes on the RTL
(20,614 cycles) and fails on the mutant at the second tile's first slot::

    BENCH FAIL write 0 of tile 1: raster 0 after 0 nodes taken (cycle 10308, 11573.069 ns)

The first tile does not show it, since ``write_raster`` holds no value yet.

Stitch 105: the bottom overlap
------------------------------

The mutant opens the capture gates of ``top_side`` in every cycle, so the
half that the node's column selects loads the read data of the bank that its
row selects, whether a read was made or not. In rows 0 to 3 of a tile that data is the word just
read. From row 4 on, the banks hold the last words of rows 0 to 3, and
``top_side`` changes, but the blend gives the row above no weight there, so
the stitch's ports never show it.

``tb/ofi_stitch_overlap_tb.sv`` writes the bottom rows of two tile columns
through the blend side and then takes both tiles below them in raster order,
with random gaps in which the node's position is held, as the stitch's input
holds it. In every cycle each half of ``top_side`` must hold the last word read
into it. The bench passes on the RTL and fails on the mutant in row 4 of the
first tile::

    BENCH FAIL top_side word 0: got ad099f9d2554156be7cd6f6bda3471b2, expected a5a4c248829c4c0a52a026ca8efe8643 (cycle 484, 542.587 ns)

Top 21: the fit's result queue
------------------------------

The mutant opens the gate of entry 3's result in every cycle out of reset, so
the entry follows the divider's output until it is popped. By run M2's
reading of the RTL, the lanes take a result in the cycle after its push,
since the fourth sweep frees the banks in two cycles of every four and the fit
pushes once in eight, so the top's ports do not show it. That reading was not
proved (run M2's proof at the lanes gave no answer).

``tb/ofi_fit_queue_tb.sv`` drives the queue as the fit does (a take only while
fewer than five nodes are in flight, results pushed in order, a pop only with
``head_valid``), and holds pops back at random for up to 12 cycles, so that
results wait in every entry. Every popped head is compared with the takes and
pushes. By the reading above the lanes hold no result that long, so the
bench uses the queue beyond the slice's use of it, within its own handshake. It passes on the RTL
(900 pops, the longest wait 25 cycles) and fails on the mutant::

    BENCH FAIL pop 3: got index 285 data bc817529 zero 0 fallback 0, expected index 285 data 9f087350 zero 0 fallback 1 (cycle 39, 47.785 ns)

The mutant is in one instance at the top; the copy that the bench runs
carries the change in the module, which holds one queue.

Runs
----

``make bench-mutants`` ran the four cases (top 2 and the three above) in
12.5 s of wall time, each bench on the RTL and on its mutant, and every case
printed its ``PASS negative`` line. The three new benches also passed on the
RTL and failed on the mutant with seeds 2, 3 and 4.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL run
     - Mutant's failure
   * - ``mutant_slice_107``
     - 2 tiles, 4,096 writes each, 20,614 cycles
     - cycle 10,308
   * - ``mutant_stitch_105``
     - 64 reads, ``top_side`` checked in 2,817 cycles
     - cycle 484
   * - ``mutant_top_21``
     - 900 pops
     - cycle 39

Not checked
-----------

* Sign-off's mutant check was not run. Its extra benches must be benches of
  the level's own top, so the three unit benches do not count there, and the
  four mutants stay survivors in its figures (R2: slice 29 of 30 and 18 of
  20, stitch 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20 with
  ``--release``).
* The unit benches catch the mutants at their units' ports. Slice 107 and
  stitch 105 are caught under inputs that their levels produce, with checks
  stricter than the level's use of the outputs. Top 21 is caught only with
  pops held back longer than the lanes hold them by run M2's reading.
* The proof of slice 94 follows run M2's conventions: every register starts
  at 0 in both designs, the first reset lasts two cycles, and a register
  behind a clock gate is stepped by the gate's enable. The lanes have no
  macro, so the miter's model of read data does not enter. The cut of the
  sums and the solver rests on their inputs, read from the RTL of the fit.
* ``tools/mutant_proof.sh`` (the equivalence checker) was not run.
