Run M2: the mutants that survived release 1.2's sign-off
========================================================

Release 1.2's sign-off run R2 (``--release``) left 13 survivors: slice 24, 94
and 107, stitch 30, 92, 104 and 105, and top 2, 8, 21, 95, 99 and 103. Each
was traced in the RTL and written into a copy of its file
(``scripts/mutant_edits.py``, draw ``R2``). One gets a new test, and the others
were proved against the frozen RTL or are left open below. The RTL is
unchanged, and so is the draw.

Six of them are mutants that run M1 had already met in run F2's draw, under
other numbers. Slice 107 is F2's slice 105, stitch 92 is F2's stitch 95, and
top 8, 95, 99 and 103 are F2's top 7, 94, 100 and 105. Slice 94 and stitch 30
kept their numbers.

Stitch 30
---------

Stitch mutant 30 raises ``st_frame_done`` with the last beat but one, as in
run M1, and the stitch's own bench (``tb/ofi_stitch_tb.sv``) still catches it.
It survives R2 because a release run leaves every ``[[extra_bench]]`` out of
the mutant check. A mutant check of the stitch without ``--release`` catches it
and says so::

    note: all: 96.7% by the design's own bench alone, which is what binds at a release

Top 2: frames ten tiles wide
----------------------------

Top mutant 2 holds address bit 6 of the stitch's bottom overlap bank 1 at 0
at the macro, for reads and writes alike. The word of a node is
``7*tc + x/4``, so bit 6 is set only from tile column 9 on, and no frame of the
top bench is wider than three tile columns. Frame 09 of ``tests/cases`` (10 by
2 tiles, 284 by 60 nodes, written by ``model/gen_cases.py``) is the first that
reaches it: with the mutant, tile column 9 writes its bottom rows over those
of column 0, which tile (1, 0) then reads.

``tb/ofi_frame_tb.sv`` is a small top bench that configures one frame case
over APB, sends both streams and compares every ``m_flow`` beat with the
model. ``signoff/ofi_top.toml`` runs it on frame 09 as an ``[[extra_bench]]``.
It passes on the frozen RTL in Verilator (2.1 s, 87 us simulated) and in the
four-state simulator (1.8 s with the build), and fails on the mutant::

    BENCH FAIL beat 7966: got tlast 0 tuser 0 data fccc022ffcd4023cfcdc0248fce50254, ...

``make bench-mutants`` repeats both runs for every ``tests/cases/mutant_*.json``
and CI runs it.

Proofs
------

By the reasoning below, none of the other eleven changes what the ports show
under the inputs that the specification allows. Seven were proved equal to
the frozen RTL at the ports of their unit with ``scripts/mutant_miter.py``
(Yosys, then ABC's ``dprove`` and ``pdr``), from zeros and with a reset of at
least two cycles that can come again at any time. For four the prover gave no
answer. The miter changed in four ways:

* A register behind an ``ofi_icg`` is moved to the free clock with the gate's
  enable as a load enable, so the prover steps whole cycles. Run M1 stepped
  the clock gates' latches by the clock's own samples, and none of its gated
  proofs finished.
* A macro's read data is held from one access to the next, since every
  wrapper now gates its macro's clock with ``ce``. The macro's clock pin is not
  compared. Its writes still are.
* An undefined value of the RTL is 0 in both designs, where M1 let each
  design take its own value.
* An output can be compared only while a valid of the same unit is high, and
  all outputs only from a condition on, such as the first start after a
  reset, where the unit's user reads them no earlier.

The changed miter still reports stitch 30 not equivalent (exit 1, 13 s), and
so F2's slice 27 and 28 below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Unit and limits
     - Fate
   * - slice
     - 24 (all)
     - ``cand_valid`` loaded inverted, reset and start included
     - ``ofi_sweep``
     - proved equivalent, 275 s (see below)
   * - slice
     - 94 (control)
     - the divider's case loaded in every cycle
     - ``ofi_div_flow``, phase counted from reset, compared at phase 3
       after a load
     - no answer (``dprove`` 65 s, ``pdr`` 600 s), open
   * - slice
     - 107 (control)
     - ``write_valid`` loaded inverted
     - ``ofi_slice``
     - no answer (``dprove`` 600 s), open
   * - stitch
     - 92 (control)
     - ``top_pending`` without its reset
     - ``ofi_stitch``, ``sx_tile`` held, reset of two cycles
     - proved equivalent, 350 s
   * - stitch
     - 104 (control)
     - ``node_y`` counted on at a tile's last node
     - ``ofi_stitch_input``, tiles of 1,024 nodes, a node taken only while
       one waits
     - proved equivalent, 18 s
   * - stitch
     - 105 (control)
     - ``top_capture`` stuck at 1 at the capture gates
     - ``ofi_stitch``, ``sx_tile`` held
     - no answer (``dprove`` 972 s, ``pdr`` 1,200 s), open
   * - top
     - 8 (all)
     - ``active`` of ``u_slice1``'s seed intake without its reset
     - ``ofi_seed_intake``, compared from the first start after a reset,
       ``list_seeds`` only with ``list_valid``
     - proved equivalent, 2 s
   * - top
     - 21 (all)
     - ``u_slice2``'s result gate of queue entry 3 open out of reset and
       shut in reset
     - ``ofi_lanes``, banks free at least once in four cycles
     - no answer (``dprove`` 866 s, ``pdr`` 900 s), open
   * - top
     - 95 (control)
     - ``tile_y0`` out of reset at 32
     - ``ofi_dispatch``, streams held
     - proved equivalent, 42 s
   * - top
     - 99 (control)
     - entry 3 of ``u_slice2``'s seed queue written without a pop
     - ``ofi_seed_intake``
     - proved equivalent, 2 s
   * - top
     - 103 (control)
     - ``seed_sent_slice`` loaded but on a tile's first seed
     - ``ofi_dispatch``, streams held
     - proved equivalent, 5 s

Several of these touch a gate's reset or enable. Top 21 inverts ``~rst_n`` in
one gate, which then follows its enable in reset and is open in every cycle
out of it. The registers behind it (``result_q`` of entry 3) have no reset,
so the reset half changes nothing. Out of reset the entry is loaded in every
cycle, which shows only if a result waits in it for more than the cycle after
its push. The lanes take a result in that cycle unless a store waits for the
banks, and the fourth sweep frees them for two cycles of every four, while the
fit pushes once in eight. Top 8 leaves the intake running after a reset, even
when the reset's first edge meets a tile start, but the next start clears
every register that reaches an output. Stitch 92 loads ``top_pending`` from
``top_read`` in reset too, which is 0 from the reset's second cycle on.

Slice 24 and 107 invert a valid bit as it is loaded or held. Between two slot
ends a slot has one or three cycles that hold, so the bit is inverted an even
number of times before it is read at the next slot end. Only the first slot
after a start can differ. For slice 24 it does not, since the start's 0 is
inverted as well. Slice 107's start loads a plain 0, which the hold cycle
turns into 1, so the sweep writes ``loop_list`` to ``write_raster`` in the
first slot of every tile. After a tile that is node 0's list over the results
of nodes 0 to 3, which the drain has fetched by the cycle of the start, and
after a reset a stale list to a stale node, which the first sweep writes again
before anything reads it. The miter compares every macro write, so it can't
state this, and no test can see it. At ``ofi_slice`` ``dprove`` gave no answer
in 600 s, since a start needs a whole edge tile loaded first.

Slice 94 loads the divider's case flags in every cycle. The flags are read
only at phase 3, when both designs hold phase 2's values, and in reset, when
the case gate is open. The fit pushes the divider's result only at phase 3
and not before five slots after reset. The proof at ``ofi_div_flow`` under
those limits stopped undecided (``dprove`` 65 s, ``pdr`` 600 s). One at
``ofi_fit``, with its results compared only with ``res_valid``, left 2,193
latches after ``dprove`` and was stopped in ``pdr`` after 8 minutes.

Run F2's edits
--------------

Release 1.2's clock gates moved the text of three of run M1's edits, and the
units of all but the dispatch's lacked the gate and its cell:

* F2's stitch 92 (``left_addr`` loaded without a write and held through one)
  inverted a condition that is now the enable of ``u_gate_left_addr``. The edit
  keeps its function by moving ``left_addr`` to the free clock.
* F2's top 7 (the intake's ``active`` without its reset) is R2's top 8.
* F2's top 93 (the row's place taken from every node but the first) now loads
  through ``slot_clk[0]``; the edit moves it to the free clock with the
  mutated condition.

The edits of run F2's draw were run again against the current RTL, each where
it is not also one of R2's:

.. list-table::
   :header-rows: 1

   * - Mutant of F2
     - Unit
     - Fate now
   * - slice 23, ``cand_valid`` set out of reset
     - ``ofi_sweep``
     - proved equivalent, 283 s
   * - slice 27, bit 2 of ``cand_edge`` inverted at its output
     - ``ofi_sweep``
     - not equivalent (31 s); the top bench fails on it in run
       ``test=one_frame,seed=2``
   * - slice 28, bit 110 of ``pre_up`` inverted at its output
     - ``ofi_sweep``
     - not equivalent (30 s); the top bench fails on it in the same run
   * - slice 109, ``head_stale`` equal to ``head_valid``
     - ``ofi_seed_intake``
     - proved equivalent, 3 s
   * - stitch 92, ``left_addr`` loaded without a write and held through one
     - ``ofi_stitch``, ``sx_tile`` held
     - proved equivalent, 77 s
   * - top 93, the row's place taken from every node but the first
     - ``ofi_stitch``, ``sx_tile`` held
     - no answer in 600 s (``dprove``), as in M1

Slice 27 and 28 no longer stand: ``cand_edge`` and ``pre_up`` now sit behind
gates that clock them only when they load, so no hold cycle inverts the bit
back before it is read. Neither is in R2's draw.

Caught counts
-------------

The stitch was checked without ``--release`` before any change, and the top
after the new bench, each with its own output folder (``signoff run
signoff/NAME.toml --only design,bench,mutants``). Slice and stitch have no new
test, and their checks were not run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - R2, ``--release``
     - M2, before
     - M2, after
     - Check time in M2
   * - slice
     - all
     - 29 of 30
     - not run
     - not run
     -
   * - slice
     - control
     - 18 of 20
     - not run
     - not run
     -
   * - stitch
     - all
     - 29 of 30
     - 30 of 30
     - not run
     - 211 s at 3 jobs
   * - stitch
     - control
     - 17 of 20
     - 17 of 20
     - not run
     -
   * - top
     - all
     - 27 of 30
     - 27 of 30 (as R2)
     - 28 of 30
     - 1,236 s at 2 jobs
   * - top
     - control
     - 17 of 20
     - 17 of 20 (as R2)
     - 17 of 20
     -

The top had no extra bench before this run, so R2's figures are its figures
without the release bars too. The new bench caught mutant 2 in the top's
check::

    2,all,caught,"ofi_frame_tb.frame=9,seed=1","rtl/stitch/ofi_stitch_overlap.sv:230: ..."

Its run took 2.8 s in the sign-off's build with the mutants' selection logic,
and it ran for the 8 mutants that the top bench left. Its build took 48 s
beside the top bench's, and the coverage check builds it again, so CI's top
step grows by about two minutes of processor time. The proofs do not count in
the sign-off's figures.

Not checked
-----------

* A release run leaves every extra bench out of its mutant check, so top 2
  and stitch 30 survive again at a release, where the top's note reads::

    note: all: 90.0% by the design's own bench alone, which is what binds at a release

  The design's own bench already has the twelve runs that sign-off allows,
  and ``tb/ofi_tb.sv`` is locked.
* Every proof starts all registers of both designs at 0 and holds the reset
  for two cycles, and it covers one unit. The limits beyond the unit's
  specification come from its neighbours in the RTL: the slice reads the
  intake's outputs only from the next start (top 8), the blend takes a node
  only while one waits (stitch 104), the fourth sweep frees the banks in two
  cycles of four (top 21) and the fit pushes the divider's results only at
  phase 3 (slice 94). These were read from the RTL and not proved.
* The miter holds a macro's read data between accesses, which is what the
  gated wrappers do with ``scan_en`` at 0; shift mode is not covered.
* Slice 24 was proved with the miter of commit 4425cbe, whose gate enables
  also let the prover hold gated registers at will. That model holds every
  behaviour of the RTL, so the proof stands. With the corrected miter
  ``dprove`` gave no answer in 419 s and ``pdr`` none in 15 minutes, and the
  proof was made by hand on the same miter, where ABC's ``scorr -F 4`` leaves
  a constant 0 output (134 s)::

    yosys-abc -c "read_aiger proof.aig; strash; scorr -F 4; print_stats; iprove"
    proof : i/o =  686/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.01 sec
* ``tools/mutant_proof.sh`` (the equivalence checker) was not run in this
  run.
* Slice 94 and 107, stitch 105 and top 21 are open. By the reasoning above no
  test within the specification sees them; none was proved.
