Flat case on both releases
==========================

The make targets, patches and scripts named here are those of release 1.2's commit ``e32434a``.

Up to release 1.1 the decision takes the first position of lowest cost in row order, so where
all nine positions of a candidate cost the same, the corner position wins. On a flat picture with
the left candidate the cheapest, each block takes its left value minus (1, 1). Release 1.2 takes
the center of each candidate first (interface specification, section Cost). The patched model
writes the ``flat`` case for it, and its tests also run the old order on the same field. That
gives (-1, -1) to (-4, -4) along every stripe of block row 0. At a stripe's first column the left
value is the above-left block, so the later rows creep on from the stripe to their left, down to
(-12, -12) in the last block. Under the new rule every block is (0, 0) with the left type.

Both runs below were made at commit ``6219992`` with the patched bench and the cases of
``tests/cases/center_first``, in the simulator's four-state start (``tools/bench_sim.sh``, start
seed 0). ``make eco-flat-release11`` runs the flat test on release 1.1's RTL and passes only on
exit 1 with the mismatch at the refined-vector port. It printed::

    test flat on case flat, seed 1, clk period 6.450 ns
    case flat: 1 fields (1 refined), 2880 pixel beats, 17 coarse words, 59 temporal words, 48 refined vectors
       6608.0 ns  rvec word 0, field 0, block column 0, row 0: expected 01000000, seen 01ffffff: x expected 0 seen -1; y expected 0 seen -1;
       6608.0 ns  refined vector mismatch
    BENCH FAIL
    FAULT FOUND eco_flat_release11

``make eco-flat`` runs the same test on the patched RTL. It printed::

    test flat on case flat, seed 1, clk period 6.450 ns
    case flat: 1 fields (1 refined), 2880 pixel beats, 17 coarse words, 59 temporal words, 48 refined vectors
      32285.5 ns  session of fields 0 to 0 complete, 48 refined vectors matched
    longest block 239 cycles, before block column 1 of row 1 in field 0
    48 refined vectors checked in 5205 clk cycles
    BENCH PASS
    ECO FLAT PASS: the patched RTL

.. list-table::
   :header-rows: 1

   * - flat test
     - release 1.1 RTL
     - patched RTL
   * - verdict
     - BENCH FAIL, exit 1
     - BENCH PASS, exit 0
   * - first refined vector
     - ``01ffffff``, (-1, -1) of type 1
     - ``01000000``, (0, 0) of type 1
   * - refined vectors matched
     - 0 (the run stops at the first mismatch)
     - 48 of 48
   * - longest block
     - not reached
     - 239 cycles

The ties test was also run on release 1.1's RTL, straight from ``tools/bench_sim.sh`` with
``+test=ties`` and the same file list. It failed at its first word as well, with ``expected
0500600e, seen 0500600d: x expected 14 seen 13;``, which is the result that the old order gives
in the model. ``make eco-model`` prints that the ``ties`` case differs from the release 1.1 rule
in 62 of its 96 blocks.

Sign-off bench runs
-------------------

The ECO's design files of commit ``e5be109`` were checked with the sign-off's lock, design and
bench checks, each level from a configuration that takes the locked limits, the ECO's design file
and the macros of the level's own sign-off configuration (written in the build folder, not
committed). The flat test runs after ``+test=integer`` and the ties test after ``+test=edges``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict of the checks run
     - runs
     - simulation time of all runs
     - longest run
   * - ``me_engine``
     - lock, design and bench pass
     - 12 of 12 pass
     - 16.3 s
     - ``+test=resets``, 5.1 s
   * - ``cepheus_me``
     - lock, design and bench pass
     - 12 of 12 pass
     - 14.7 s
     - ``+test=resets``, 5.8 s

Not run or not checked
----------------------

- The bench stops at the first mismatch, so release 1.1's RTL was compared on its first refined
  vector alone. The other 47 vectors of the old rule come from the model and were not seen in
  simulation.
- Only RTL was simulated. Coverage, mutants, gate simulation and every layout check of the ECO
  were not run. They belong to the ECO's sign-off runs in the release record.
- The flat and ties tests ran from the four-state start only, with no random start state.
- In the release 1.1 cases the new rule changes few refined vectors (see Refined vectors under the
  center-first tie rule), so the rule is tested mainly by the flat and ties cases.
