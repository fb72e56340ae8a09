Function checks: the RTL as the mutant check reads it
=====================================================

The sign-off bench passed all twelve runs on the RTL, but the mutant check, which first reads
the RTL with Yosys and writes it back, stopped on its unmutated base::

    error run: with no mutant on, run test=workload of cepheus_me_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL ... rvec word 10, field 0, block column 10, row 0: expected 01002001, seen 01002000

Cause: two variable-offset part-select writes, ``edge_word[...][16*edge_pair +: 16] <=`` in the
window fill and ``penalty[10*index +: 10] <=`` in the engine registers. The front end turned each
into a shift by minus the offset, which the written-back Verilog selects below bit 0, so only
pair 0 of each edge word and penalty 0 were written. Wrong edge pixels changed the cost of
straddling lines, hence the quarter-pel error.

Fix: both writes go through constant slices chosen by a compare. Each new module was compared
with its old version and with its own Yosys reading under random stimulus, with no mismatch.

.. list-table:: Function checks after the fix
   :header-rows: 1

   * - level
     - bench
     - mutants, all
     - mutants, control
   * - cepheus_me
     - 12 of 12 runs pass
     - 25 of 30 caught (83.3%, at least 85)
     - 19 of 20 caught
   * - me_engine (tested in the top's bench)
     - 12 of 12 runs pass
     - 26 of 30 caught
     - 14 of 20 caught, at the floor of 70%

The top's survivors are a leaf clock-gate enable stuck at 1, the BIST term of a functional SRAM
enable, a penalty bit stuck at 1 (which adds the same to every cost), the engine's active term in
``cand_ready`` and a lost reset of ``diagonal_pending`` in the line buffers. They need better
tests, and the score stands in ``signoff/pending`` until then.
