Mutant survivors
================

Every survivor of the mutant check at both levels was searched for a behavior that it
changes at a top port or in a TAP register. Where one exists, the bench now has a test for it.
Where none exists, the reasoning is below. The RTL and the draw were not changed.

Both levels were run with ``signoff run signoff/cepheus_me.toml --only mutants`` and
``signoff run signoff/me_engine.toml --only mutants``, each with its own ``--out`` folder, first
on commit ``2bde541`` and then on ``b166a00``. Engine mutants sit in ``u_engine0`` alone, and
the engine's benches are the top's.

.. list-table:: Scores
   :header-rows: 1

   * - level
     - draw
     - before (``2bde541``)
     - after (``b166a00``)
   * - cepheus_me
     - all
     - 27 of 30 (2 proved equivalent)
     - 28 of 30 (2 proved equivalent)
   * - cepheus_me
     - control
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (1 proved equivalent)
   * - me_engine
     - all
     - 28 of 30 (2 proved equivalent, 2 set aside)
     - 28 of 30 (2 proved equivalent, 2 set aside)
   * - me_engine
     - control
     - 15 of 20 (1 set aside)
     - 16 of 20 (1 set aside)

Survivors before were top 5, 6, 8 and 97 and engine 10, 14, 90, 95, 96, 100 and 109, by their
numbers in ``mutants.csv``. The last lines of the runs after::

    cepheus_me  PASS  mutants      2 of 2 items passed, 694 s
                note: survivor 5 (all): rtl/me_cand_gen.sv:90: u_engine0.u_regs.active stuck at 1 ...
                note: survivor 8 (all): rtl/cme_line_buffers.sv:140: u_line_buffers.diagonal_pending is never reset
                note: survivor 97 (control): rtl/cme_cfg_decoder.sv:233: u_cfg_decoder.bypass stuck at 0 ...
    me_engine   PASS  mutants      2 of 2 items passed, 307 s
                all: 93.333 % (at least 85), 28 of 30 caught
                control: 80 % (at least 70), 16 of 20 caught

The earlier record listed the BIST term of a functional SRAM enable as a top survivor. In this
draw (mutant 25) the check itself proved it equivalent. Every functional access is already held
off by ``bist_busy``, whose window contains the whole of the controller's ``active``.

In the release run (run record Release run) the same mutant 25 was drawn again and survived
without a proof, beside 5, 8 and 97. The reasoning above stands: with ``bist_busy`` covering
``active``, the functional enable is low whenever the dropped term would have cleared it, so no
port or TAP register can show it. The bench's BIST run sends a field before and after the run
and one after a core reset in the middle of a run, and all of them pass with the mutant in.
The engine's survivors in the release run were 10 and 14 of the whole draw and 90, 95, 96 and
109 of the control draw, the same as here.

New tests
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - test
   * - top 6
     - ``u_upsampler.write_slot`` inverted in the enable of slot 0, column 44, so that entry takes
       coarse row 1 in place of row 0
     - the coarse case (``+test=small +then=coarse``), field 1
   * - engine 100
     - ``u_mbist.state`` of engine 0 never reset
     - ``test_bist_reset_mid_run`` at the end of ``+test=bist``

The coarse case has two fields. Field 0 has seven block rows and so four coarse rows, and rows 2
and 3 take the slots of rows 0 and 1 while the field runs. Field 1 is full width (``B`` = 60) with
three block rows. A band over block row 2 moves unlike the rest of the picture, so coarse row 1
differs from row 0 in every column, and the coarse candidates carry the lowest penalty. The
model's test ``test_coarse_case_needs_every_entry_of_both_slots`` replays field 1 and shows that
each of the 240 entries, given the other row's value, changes at least one block's result. The
tall field is shown by ``test_coarse_case_needs_the_reused_slots`` to change at least ten blocks
when rows 2 and 3 are read stale, and when rows 0 and 1 are replaced too early.

The new BIST test requests a run, resets the core 600 cycles into it, sends field 0 and reads
MBIST_STATUS after the run would have ended. A controller that runs on through the reset keeps
its SRAMs on the BIST port, so the field's vectors come out wrong, and its done bit would also
show.

Survivors that no port shows
----------------------------

- Top 5, the engine's ``active`` stuck at 1 in ``cand_ready``. The difference is a ready that
  stays high while the engine is inactive and its gated clock still runs (the cycle after
  ``eng_active`` falls, and a BIST run). The top's candidate queues never offer a candidate then.
  Between fields they are empty, during BIST no fetch is granted, and after a field opens the
  first candidate needs a row of previous-field vectors, which arrives long after the engine has
  seen its field start.
- Top 8, ``diagonal_pending`` with no reset. The line buffers' clock runs through a core reset
  (``sram_clock_en`` resets to 1) and ``grant_any`` is 0 there, because ``eligible`` and ``busy``
  reset. The flop is therefore 0 from the first edge in reset, and a reset is at least four
  cycles. An access in the first cycle after the release cannot happen, since no ready rises
  for two cycles and a fetch needs an open field.
- Top 97, ``bypass`` stuck at 0 in ``clear_next``. A bypassed field then also pulses ``clear`` and
  opens the data and SRAM clocks for that cycle. Every unit is idle at that point, since the field
  before has drained, and the next refined field clears them again before any use. Only power
  changes.
- Engine 14, ``acc_line >= window_first`` stuck at 1 in lane 1. Lines before ``window_first`` are
  then added into ``sad``, but ``window_start`` loads ``sad`` afresh at ``window_first``, so the
  sum is the same.
- Engine 90, ``fetch_done != 0`` stuck at 0 in ``want_read``, and engine 109, ``protect`` stuck at
  0. Both change only when the next block's left read may start, against the decision and
  against a fill write. No vector depends on it. With three lanes a candidate takes 27 read
  cycles, longer than the 13-cycle decision loop, so the block time moves by a cycle at most.
  Applied to all engines, 109 made the engine's loop-length assertion fire in
  ``+test=stalls +seed=3 +case=config`` with every vector right, and the workload's longest
  block stayed at 243 cycles. The mutant check reads the RTL without assertions, and the
  specification bounds the block time only at 260 cycles.
- Engine 95, ``cand_valid && cand_is_last`` stuck at 1 for ``chosen_x`` and the left registers.
  These then follow every candidate, but they are read only at ``decided``, and the next
  candidate of the block after reaches the decision later than that at three lanes.
- Engine 96, ``!pause`` inverted in the set of ``bist_enable``. ``A_BIST_EN`` rises one cycle
  earlier in SETTLE, while the functional enables are already low, so the SRAMs still see a quiet
  cycle on each side and the run's result is unchanged.

For 5, 8 and 90 to 109 each change was also run applied to all four engines, or
signals were watched in a copy of the bench that is not committed (``cand_valid`` with ``active`` low,
and ``grant_any`` at each line-buffer edge in reset). Over all twelve runs no vector, status or block
time changed, and neither watched case occurred.

Open
----

Nothing is open at either level. Engine survivor 10 is caught by the wrap case since
``c2c279e`` (section Engine survivor 10).

How the new checks were seen to fail
------------------------------------

- ``+test=small +then=coarse`` failed on hand-edited copies of the RTL outside the repository with
  the slot write inverted for slot 0 column 44, slot 1 column 100, slot 0 column 0 and slot 1
  column 119 (all in field 1 or field 0 of the coarse case), and with the upsampler writing
  without waiting for the engines. The workload and small runs passed that last copy. It also
  failed with one expected word of ``tests/cases/coarse/rvec.hex`` changed, and with
  ``+then=`` naming a case that does not exist.
- ``test_bist_reset_mid_run`` failed on a copy of ``cm_mbist`` whose ``state`` keeps its value in
  reset for the engines, with a wrong vector in the field after the reset.
- The model's two tests failed when field 0 was cut to four rows and when field 1's penalties
  favored the left and above candidates.

At ``b166a00`` both levels passed ``--only lock,design,bench`` (twelve runs each, 32 to 34 s,
``bench_block_cycles=243``) and ``--only coverage``. The top covers 1,537 of 1,544 lines and 777
of 788 branches, the engine 721 of 723 and 306 of 308. The model's tests pass (26).

Not run here: the gate-level runs, and the whole sign-off of either level.

Engine survivor 10
------------------

Mutant 10 inverts bit 2 of the constant in ``sum -= 10`` in one of the nine subtractions of
``slot_edge``. The check's mutated netlist shows that it is the one for column ``bx + 2``, so it
acts only in a block whose slot is 8 or 9, which needs at least nine blocks a stripe. There it
changes the edge word of a straddling line whose leftmost pixel lies at offset 7 of column
``bx + 1``. The earlier reading (block 7 with a candidate at x = +96) holds for the same change
made in every column.

The wrap case has one field of ten blocks a stripe and two block rows, and the straddle run
goes on to it after a core reset (``+test=straddle +then=wrap``). Blocks 7, 8 and 9 of stripe 0
in row 1 take the previous vectors (96, 0), (64, 0) and (32, 0), whose type has the lowest
penalty. Position (32k - 1, -1) then reads straddling lines whose middle word lies k columns to
the right, past the wrap, for k = 3, 2 and 1. Flat boxes cover every pixel that the first row of
each neighborhood reads in both frames, so that position wins at its penalty alone. The model's
test ``test_wrap_case_needs_the_left_pixel_of_each_straddling_line`` replays each block with the
left pixel of its lines changed and finds the choice at (32k, -1). Both new model tests failed
with a previous vector of (68, 0) at block 8 and with boxes one pixel narrower. The straddle run
grows from 8,096 to 14,364 clk cycles (0.3 s at the top).

The bench ran in the simulator (``tools/bench_sim.sh``, start seed 0) on copies of the RTL
in a build folder, where ``u_engine0`` alone instantiates renamed copies of ``me_engine`` and
``me_fetch_seq`` with the change.

.. list-table:: The straddle run on changed copies at ``c2c279e``
   :header-rows: 1

   * - copy
     - result of ``+test=straddle +then=wrap``
   * - column ``bx + 2`` only, as drawn
     - BENCH FAIL, rvec word 48, block column 8, row 1: expected 04fff03f, seen 04fff040
   * - every column of ``slot_edge``
     - BENCH FAIL, rvec word 47, block column 7, row 1: expected 04fff05f, seen 04fff060
   * - unchanged RTL
     - BENCH PASS, 176 refined vectors

A first version of the case at eight blocks a stripe (``412631d``) failed on the copy with every
column changed, but mutant 10 survived it in the check, which is how the drawn
column was found.

.. list-table:: Engine mutant scores at ``c2c279e``
   :header-rows: 1

   * - draw
     - score
     - survivors
   * - all
     - 29 of 30, 96.7% (2 proved equivalent, 2 set aside)
     - 14
   * - control
     - 16 of 20, 80% (1 set aside)
     - 90, 95, 96, 109

Mutant 10 was drawn again and caught by ``test=straddle,then=wrap``. The commands were
``signoff run signoff/me_engine.toml --only lock,design,bench,mutants --out
build/signoff/engine_function`` and ``signoff run signoff/cepheus_me.toml --only
lock,design,bench --out build/signoff/top_function``, both passing with
``bench_block_cycles=243`` (engine bench 67 s, mutants 290 s, top bench 42 s). The model's tests
pass (28). Not run here: coverage, the top's mutants, the gate-level runs and the whole
sign-off of either level.

Release 1.1
-----------

The sign-off runs of release 1.1 (``f3791f9``) drew the mutants again. The engine caught 29 of 30
and 16 of 20 control mutants, with survivors 14, 90, 95, 96 and 109, and the top 27 of 30 and 19
of 20, with survivors 5, 8, 25 and 97. These are the survivors explained above, and survivor 10 of
the release 1.0 draw is caught by the wrap case.
