Engine area
===========

At commit ``0a5b097`` the engine had 35,820 cells and 4,994 registers, and its floorplan counted
620,205 um2 of standard cells with the scan flops swapped in. At 62% starting utilization that made
the engine core 1002.24 by 1402.38 um and the die 8.08 mm2, against the 7 mm2 outline.

Cause
-----

Most of the excess was in the horizontal filters. Six of them (two frames, three horizontal
phases) each held the current and the previous line of eight 10-bit samples, 960 registers in all,
and each sample was built as a choice among four sums. Behind them every lane held its own line
delay for the early frame. The rest was duplicated or idle state: a second copy of the SRAM read
capture in the BIST controller, a second fill group register with no loop bubble to fill at three
lanes, step positions and descriptors in the decision that follow from fewer bits, word-base
tables in the fetch sequencer, and a candidate queue deeper than the pins ever fill.

Changes
-------

- The bilinear sum has no rounding before its final shift, so the engine interpolates vertically first,
  once per neighborhood row, on all ten columns, and each lane filters its own horizontal phase
  with the rounding. The early frame's line delay moves into the shared vertical stage. Pipeline
  depth and line tags are unchanged, so the decision loop keeps its 13 stages.
- Each horizontal sample is one three-input sum, ``2 (f[1] ? b : a) + a + (f[0] ? b : a)``.
- The engine's BIST compares the store's read capture (``cm_mbist`` parameter ``CAPTURED``; the top
  keeps its own capture).
- The fill port has one group register, the candidate queue two entries, and the decision's table
  two entries when a candidate takes several passes.
- The decision keeps a candidate's center and two-bit steps, derives the best candidate's left
  descriptor, and holds a waiting result in the chosen vector (with an assertion that nothing is
  decided while one waits).
- The fetch sequencer decodes column bases from the block's slot, addresses every line from them
  and keeps only the phases of the current candidate.
- The lanes register pair sums of the absolute differences.

Results
-------

Each row is ``make synth-me_engine`` (cells, registers), ``make floorplan-me_engine`` (the
``cells`` figure of ``floorplan.log``, scan flops counted) and ``make place-me_engine`` (setup WNS
of ``place_timing.rpt``, slow corner, ideal clocks) at the commit named.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cells
     - registers
     - cell area, scan counted (um2)
     - WNS (ns)
   * - ``0a5b097``
     - start
     - 35,820
     - 4,994
     - 620,205
     - +0.579
   * - ``d5fae53``
     - BIST read capture shared
     - 35,406
     - 4,738
     - 602,853
     - not placed
   * - ``b92d65a``
     - vertical interpolation first
     - 28,559
     - 4,036
     - 494,435
     - +0.623
   * - ``ee451ac``
     - one fill group register
     - 27,413
     - 3,775
     - 468,317
     - +0.592
   * - ``6cbc625``
     - decision steps and descriptors
     - 26,931
     - 3,635
     - 456,369
     - +0.621
   * - ``ab73afa``
     - fetch column bases
     - 26,466
     - 3,445
     - 442,068
     - +0.646
   * - ``b92c2cd``
     - candidate queue of four
     - 25,988
     - 3,334
     - 431,101
     - +0.686
   * - ``92c04d6``
     - lane pair sums
     - 25,859
     - 3,226
     - 423,733
     - +0.512
   * - ``57ff863``
     - result held in the chosen vector
     - 25,705
     - 3,194
     - 420,952
     - +0.613
   * - ``3732cdd``
     - horizontal sum of three operands
     - 21,361
     - 3,194
     - 379,961
     - +0.630
   * - ``ea74e2a``
     - candidate queue of two
     - 21,243
     - 3,137
     - 375,829
     - +0.761
   * - ``d0376e5``
     - fetch keeps phases only
     - 21,203
     - 3,114
     - 374,216
     - +0.707
   * - ``2853ca4``
     - decision table of two
     - 21,036
     - 3,049
     - 368,788
     - +0.358

The scan-counted cell area is 40.5% below the start, against the target of 525,000 um2. The last
floorplan gives::

    core 845.76 x 1183.14 um, cells 368788 um2

At ``2853ca4`` the clock stage (``make clock-me_engine``) gave setup WNS +0.489 ns and hold WNS
+0.107 ns. Placement alone, before any hold repair, now reports hold WNS between -0.05 and
-0.12 ns on SRAM input pins (+0.130 ns at the start), which the clock stage repairs.

Function checks
---------------

At ``2853ca4``, ``signoff run signoff/cepheus_me.toml --only lock,design,bench,mutants`` and the
same for ``signoff/me_engine.toml`` gave:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all
     - mutants, control
   * - cepheus_me
     - 12 of 12 runs pass, block_cycles 243
     - 26 of 30 caught (86.7%)
     - 19 of 20 caught
   * - me_engine (in the top's bench)
     - 12 of 12 runs pass
     - 28 of 30 caught (93.3%)
     - 15 of 20 caught (75%)

The top's run ends in FAIL only because ``signoff/pending`` still lists its mutant score, which
now passes: the row is to be removed. The draw changed with the RTL, so part of the gain is a
different draw and not a better test. Survivors at the engine: a constant in ``slot_add_wide``,
``in_window``'s lower bound stuck at 1, ``fetch_done != 0`` stuck at 0 in ``want_read``, the
chosen vector's load condition stuck at 1, the inverted ``!pause`` of ``bist_enable``, a lost
reset of the BIST state, and ``protect`` stuck at 0. At the top: the engine's ``active`` term in
``cand_ready``, a leaf clock-gate enable stuck at 1, the lost reset of ``diagonal_pending``, a
penalty bit stuck at 1, and ``bypass`` stuck at 0 in the decoder's ``clear_next``. They need
better tests. The chosen vector's load condition matters more than before, because a held result
now waits in it.

Also run at ``2853ca4``: ``make model-test`` (24 passed), ``make xcheck`` (pass after 4,301
cycles), ``make equiv-me_engine`` (the placed engine netlist proved equal to the RTL), and all
twelve bench runs in the four-state simulator with the kit's SRAM models and the RTL assertions
(all pass). Both candidate queue changes left every bench log the same, to the cycle.

Not run: the top's synthesis, placement and die area with the smaller engine, gate-level
simulation, coverage, and sign-off timing. The engine was built only at three lanes. Local,
uncommitted builds at six and nine lanes passed the workload, integer, straddle, edges and stalls
runs and measured 175 and 110 cycles a block. At nine lanes the single fill group register gives
up one of the two fill writes that fitted in the loop bubble, so the worst block is one cycle
closer to the limit of 112.
