Resets in the testbench
=======================

The resets run (``+test=resets``) was extended to cover what the Resets section of the interface
specification asks, and the BIST assertions that failed from a random start state were corrected.
Figures come from commit ``3f874d0`` unless a row names another. The fault runs used copies of the
RTL or the bench in the build folder, which were not committed.

BIST assertions from a random start
-----------------------------------

Started from random register values (Verilator with ``+verilator+rand+reset+2``, and the
simulator with every register and memory of ``cepheus_me`` drawn at random), the three assertions
of ``cm_mbist`` and the hand-over check of ``cm_sram_256x32`` failed at the first clock edges of the
power-up reset, while the bench itself printed BENCH PASS. From Verilator, seed 23::

    [3.0 ns] %Error: cm_mbist.sv:199: Assertion failed in cepheus_me_tb.dut.u_engine0.u_mbist.bist_switch_in_run: 'assert' failed.
    [3.0 ns] %Error: cm_mbist.sv:191: Assertion failed in cepheus_me_tb.dut.u_mbist.bist_switch_quiet: 'assert' failed.
    [3.0 ns] %Error: cm_mbist.sv:204: Assertion failed in cepheus_me_tb.dut.u_mbist.access_needs_enable: 'assert' failed.
    [3.0 ns] %Error: cm_sram_256x32.sv:44: Assertion failed in cepheus_me_tb.dut.u_above_ram.bist_switch_quiet: 'assert' failed.

Every failure, in both simulators, was at the first, second or third clk edge (3.2, 9.7 or
16.1 ns), inside the reset. The synchronized reset can start low,
so in simulation it has no falling edge and the registers take their reset only at their first
clock edge. The assertions sampled the random values from before that edge. ``bist_enable`` has no
reset and clears one edge later. In silicon the reset level clears the registers at once, and the
RTL meets the specification: reset holds every access enable low and ``bist_enable`` clears at the
first edge in reset. The assertions were wrong, so each now has ``disable iff (!rst_n)``, as the
window store's check already had. The SRAM wrapper takes the synchronized reset for that alone. No
logic changed. The window store's check did not fire in any run.

.. list-table::
   :header-rows: 1

   * - runs from a random start
     - before (``2bde541``)
     - after (``070cb05``)
   * - Verilator, seeds 1 to 40, ``+test=resets`` and ``+test=bist``
     - 16 of 40 seeds fail on each
     - 0 of 80 fail
   * - the simulator, seeds 1 to 12, ``+test=resets``, ``bist`` and ``small``
     - 4 of 12 seeds fail on each
     - 0 of 8 fail (seeds 1, 2, 3 and 12 on ``resets`` and ``bist``)

Three planted faults in a copy of ``cm_mbist`` (``bist_mem_enable`` rising with ``bist_enable``,
``active`` falling in DRAIN, ``bist_mem_enable`` left high after the march) still fired
``bist_switch_quiet``, ``bist_switch_in_run`` and ``access_needs_enable`` in ``+test=bist``, along
with the window store's and the SRAM wrapper's checks.

Reset run
---------

The run now powers up with both resets at their shortest and offers traffic at once, adds both
resets together at their shortest in mid-traffic, reads IDCODE from the first rising ``tck`` edge
after every TAP reset, lands resets across both clock crossings of the BIST, and puts a core reset
into the middle of a march. Every release of ``trst_n`` is checked for ``tms`` high. The run takes
1.21 ms of simulated time against 0.49 ms before, and 3.3 s in the sign-off's Verilator build,
where the twelve runs took 9.9 s together.

.. list-table::
   :header-rows: 1

   * - check
     - stimulus
     - fault that fails it, and where
   * - ``trst_n`` released with ``tms`` high
     - every TAP reset of every run
     - ``+trst_tms_low``, run by hand: ``trst_n released with tms 0`` at 81.0 ns
   * - readies low in reset from power-up
     - ``trst_n`` 80 ns, ``rst_n`` from before the first edge to 1 ns after the fifth (29.0 ns),
       judged from the second edge
     - a port's ready resetting high: at 12.9 ns (the old bench first at 34,209 ns)
   * - first-cycle access after ``rst_n``
     - all three streams offered and ``rvec_ready`` high from the first cycle after each release
     - existing release check, not planted again
   * - first-cycle access after ``trst_n``
     - IDCODE shifted from the first rising ``tck`` edge, with no idle cycle, after power-up, a
       TAP reset alone, both together and every crossing landing
     - a TAP held in Test-Logic-Reset one cycle after release: wrong IDCODE at 1,593.7 ns (old
       bench passed)
   * - both resets together at their shortest
     - ``rst_n`` 4 cycles and ``trst_n`` 80 ns from the same instant in mid-traffic
     - covered by the rows above
   * - core reset across the run bit's transfer
     - ``rst_n`` asserted in each of clk cycles 1 to 8 after ``run`` rises, MBIST_STATUS read
       after each
     - the run synchronizer reset by ``rst_n``: status ``0000011111`` at ``k`` = 0 (old bench
       also failed, only after its last landing)
   * - TAP reset across the run bit's transfer
     - ``trst_n`` asserted in each of clk cycles 1 to 8 after ``run`` rises, from done set; a
       whole run or none, and a run once ``run`` was high at three edges
     - a request that needs ``run`` high for four cycles: ``no BIST run after run was high for 3
       clk edges`` (old bench passed)
   * - TAP reset across the status transfer
     - ``trst_n`` ending 2,556 to 2,616 clk cycles after the request in steps of 6, about one
       ``tck`` period; done and pass must show
     - a status copy that moves only on a change: ``BIST not done 2682 clk cycles after the run
       request`` (old bench passed)
   * - core reset in the middle of a march
     - ``rst_n`` 1,000 cycles after a request, MBIST_STATUS 0 past the longest run, then a
       passing run and field 0 against the model
     - the controller's state left out of its reset: status ``0000011110``, with the task run
       alone (the full runs, old and new, fail earlier on unknown data)

In the clean run every TAP reset in the run bit's transfer left a whole run, in both simulators.
In a copy of the bench that printed the internal done signal, the eleven status landings ended from 131 ns before done rose to
about 250 ns after it, so they span both ``tck`` stages of the transfer.

Random start
------------

``make random-start`` (``scripts/random_start/run.sh``) runs ``+test=resets`` in the simulator
from eight random start states of the design, with the RTL's assertions on, and fails on any
exit other than 0, any BENCH FAIL and a missing BENCH PASS. It was seen to fail on the RTL before
the assertion fix (seeds 1 to 3, each on a ``cm_mbist`` assertion) and with no simulator on PATH.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/cepheus_me.toml --only lock,design,bench --out build/signoff/bench``
     - PASS, 12 of 12 runs, ``bench_block_cycles`` 243
   * - ``signoff run signoff/cepheus_me.toml --only coverage --out build/signoff/coverage``
     - PASS, lines 99.547% (1537 of 1544), branches 98.604% (777 of 788)
   * - ``make random-start NUM_THREADS=3``
     - RANDOM START PASS, 8 of 8, 83 s
   * - Verilator with ``--assert``, ``+test=resets``, random seeds 1 to 12
     - 12 of 12 pass, no assertion

Not run or not covered
----------------------

- Mutants and the gate-level runs were not run with the new bench. The README's gate-level bench
  figure is from the earlier bench.
- The sign-off's Verilator build has no ``--assert``, so there the procedural ``trst_n`` check
  carries the rule and its concurrent form does not run.
- At power-up ``rst_n`` lasts 4.5 cycles, not 4, because it must start before the first edge and
  end 1 ns after an edge. The exact 4-cycle reset runs in mid-traffic.
- ``rst_n`` landing in the status transfer is not swept. A core reset clears done, and the status
  copies have no core reset, so only the value in transfer changes.
- That ``trst_n`` clears the status copies cannot be seen at the ports, because a status read
  needs more ``tck`` cycles than the copies take to follow.
- The scan ports get no first-cycle access.
- A ``run`` pulse seen by only one or two clk edges may start a run or not. The bench accepts
  both, and RTL simulation shows no metastability.
- With the assertions off in reset, the quiet hand-over at a core reset in the middle of a BIST
  run is no longer asserted. The RTL holds it by construction, and the bench sees only that the
  next run passes.
- The earlier loop of core resets across the run bit's transfer, with traffic, still checks
  MBIST_STATUS only after its last landing.
