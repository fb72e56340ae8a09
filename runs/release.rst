Release run
===========

Release 1.0 is commit ``051188f``. We cloned it into an empty folder, linked ``build/`` to an
empty cache folder, and ran ``make signoff NUM_THREADS=4`` once. The run rebuilt both levels from
the RTL to GDS, built and read back the hand-off views, ran the floorplan, flow, four-state reset,
random-start, scan shift and BIST checks, then the sign-off command at each level and the
project's own steps (the final netlists' proofs, flat timing, the grid report and idle power).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - whole run
     - 29 minutes 2 seconds at four threads, ``WHOLE SIGN-OFF PASSED``
   * - ``me_engine``
     - SIGNOFF PASS, 30 checks passed
   * - ``cepheus_me``
     - SIGNOFF PASS, 31 checks passed, the engine's run read by ``levels``
   * - views read back (``make views-check``)
     - every read-back passed
   * - floorplan and flow checks
     - both levels passed, pins in the order of both order files
   * - four-state reset, random start
     - passed, 8 of 8 random starts
   * - scan shift and BIST on the final netlists
     - 4 engine chains and 24 top chains shifted, 6 and 12 BIST checks passed
   * - final netlists against the RTL
     - both proved
   * - flat timing, slow at maximum and fast at minimum RC
     - setup +0.044 ns, hold +0.014 ns
   * - grid report at 1.25 times peak
     - 1.145% VDD, 1.036% VSS summed, worst density 26.7% of the DC limit (a north tap)
   * - idle power
     - 11.6% of the workload's standard-cell power

The figures match those recorded in ``signoff.csv`` within the record check's 2%, since every
layout stage repeats exactly at a fixed thread count.

First attempt
-------------

The first release run, at ``030e2a2``, also ended with both levels at SIGNOFF PASS and took 25
minutes 45 seconds. Its list of own steps named the final netlists' proofs as phony pattern
targets, which make does not search, so the two proofs ran nothing while the run reported all
steps passed. Commit ``051188f`` gives them explicit targets and makes every own step print its
own PASS line. With ``SIGNOFF_STEPS=pictures``, a step that prints none, the steps target fails::

    OWN STEPS FAILED: pictures

The two proofs then passed on the first run's layout, and the run was repeated from a fresh
clone at ``051188f``. Both final DEFs of the repeat equal those of the first attempt byte for
byte.

Fault runs on the release layout
--------------------------------

``make scan-shift-fault bist-netlist-fault check-floorplan-fault`` on the first run's build
(whose layout inputs equal the release's) found every planted fault: a scan input reconnected
and a scan enable tied in an engine chain, a top chain's scan enable tied, a stuck SRAM bit at
each level, and two pin groups swapped in the engine's order file.

Not run or not passed
---------------------

- The top's DRC ran the kit's main rules (590). The extra rules are left out, as at every top
  run since the first part of them ran past 21 minutes.
- ``make equiv-fault-me_engine`` named instances of an older netlist and ended with exit 2 (no
  answer). After the release run both fault targets were given gates of the current netlist
  (commit after ``051188f``), and on the release build both proofs found the swapped gate
  (EQUIV FAULT FOUND at each level).
- Mutants were drawn by the sign-off runs themselves. The survivors are explained in the mutants
  record, from an earlier draw.
