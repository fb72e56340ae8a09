Release runs
============

Release 1.4
-----------

Release 1.4 is commit ``f79e6f0``: the engine's field start that keeps the words taken after its
write, and both levels laid out anew at release 1.3's outline (``field_open.rst``, run 15). It was
cloned into an empty folder beside the project, with ``build/`` linked to an empty cache folder, and
``make -j4 signoff NUM_THREADS=4`` ran once. The prerequisite check passed before the first step.
The run built both levels from the RTL to GDS, built and read back the hand-off views of all four
modes, ran the floorplan, flow, four-state reset, field-open, random-start, scan shift and capture
and BIST checks, then the sign-off command at each level and the project's own steps.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - whole run
     - 47 minutes 10 seconds, ``WHOLE SIGN-OFF PASSED: both levels signed off; own steps PASSED
       but for listed misses in: views-ports``, exit 0
   * - ``me_engine``
     - SIGNOFF PASS, 30 checks passed (lock among them), setup +0.607 ns, hold +0.083 ns, four modes
   * - ``cepheus_me``
     - SIGNOFF PASS, 31 checks passed, setup +0.346 ns, hold +0.076 ns, four modes, the engine's
       run read by ``levels``, both die-area goals met (5,479,908 um2 against 5,490,000)
   * - ``capture`` at sign-off
     - engine setup +24.407 ns, hold +0.083 ns; top setup +1.498 ns, hold +0.076 ns
   * - views read back (``make views-check``)
     - every read-back passed, as in release 1.3, with 421 of 421 top pins routed from outside
   * - floorplan and flow checks
     - both levels passed, with 288 engine and 384 top spares tied and counted, both engine SRAM
       channels 89.72 um, 61.7% of the engine's free rows at the floorplan
   * - four-state reset, field-open bench, random start
     - passed; the field-open bench's 17 runs; 8 of 8 random starts
   * - scan shift and capture, BIST on the final netlists
     - 4 engine chains (3,050 flops) and 24 top chains (19,585) shifted, 80 capture patterns and a
       reset pattern with no mismatch at either level, 6 and 12 BIST checks passed
   * - final netlists against the RTL
     - both proved
   * - flat timing, slow at maximum and fast at minimum RC
     - setup +0.239 ns, hold +0.000 ns over four modes (the hold minimum at fast), ``capture``
       +1.659 / +0.000 ns, across an engine edge +0.470 / +0.188 ns
   * - grid report at 1.25 times peak
     - 1.238% VDD, 0.874% VSS summed, worst density 26.5% of the DC limit (a north tap, VSS)
   * - idle power
     - 11.0% of the workload's standard-cell power
   * - hand-off port slacks against the sign-off (``make views-ports``)
     - engine within 36.5 ps; top up to 120.0 ps at slow, 81.2 ps at typ, 57.4 ps at fast against
       100 ps, a listed miss of ``signoff/pending`` (``views_ports_cepheus_me``)

The mutants were drawn by these runs. The engine's draw caught 29 of 30 (survivor 14) and 16 of 20
control mutants (90, 95, 96 and 109), as in release 1.3. The top's caught 28 of 30 (5 and 8) and
18 of 20 (91 and 97). Survivor 91 is new, since the field start's clear of the fill register is new
(``field_open.rst``, Bench). The engine's coverage was 99.7% of lines and 99.4% of branches with the
field-open bench, 99.6% and 99.0% by the top's bench alone, which binds at a release; the top's
99.5% and 98.5%.

The sign-off record (``signoff.csv``) was renewed with ``--record`` on the working build of
``6a28ac8``, whose final DEFs equal the run's, and both levels' record checks passed against it.
The kit's extra DRC rules ran outside the run on the same layout (``drc_extra.rst``) and passed.

Sign-off excerpts::

    signoff 1.6d: me_engine (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       15 of 15 items passed
    figures: bench_block_cycles=243 synth_cells=21088 die_area_um2=1.0162e+06 ... power_mw=50.3
             period_ns=6.45 setup_slack_ns=0.60728 hold_slack_ns=0.083153 timed_endpoints=29948
    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: cepheus_me (block, ihp-sg13g2)
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_block_cycles=243 synth_cells=21776 die_area_um2=5.4799e+06 ... power_mw=229.47
             period_ns=6.45 setup_slack_ns=0.3461 hold_slack_ns=0.075833
    SIGNOFF PASS cepheus_me: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not checked in this run:

- The fault targets are not part of the release run. On the working build of ``6a28ac8`` the
  equivalence faults (``make equiv-fault-LEVEL``, the engine's gate renamed ``_34471_``) were found
  at both levels, and ``make field-open-fault`` on the RTL of ``6b620f5``. The other fault targets
  were not run on this layout.
- The top's DRC ran the kit's main rules; the extra rules ran outside the run.
- ``make band-report`` and ``make sizing`` were not run on this layout.

Run again on a machine without the Python packages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``d5f2bed`` (release 1.4's design, layout scripts and checks; ``make signoff`` now installs the
Python modules' Debian packages that it lacks, and the sign-off record holds the two signed-off
configurations alone) the release run was repeated on a build machine that had NumPy but neither
Matplotlib nor pytest, from a fresh clone with an empty ``build/``. ``make -j4 signoff
NUM_THREADS=4`` first installed ``python3-matplotlib`` and ``python3-pytest`` through ``apt-get``
(``PACKAGES PASS: installed python3-matplotlib python3-pytest``), passed the prerequisite check and
ran every step:

- 43 minutes 48 seconds, ``WHOLE SIGN-OFF PASSED: both levels signed off; own steps PASSED but
  for listed misses in: views-ports``, exit 0.
- ``me_engine`` SIGNOFF PASS, 30 checks, setup +0.607 ns, hold +0.083 ns; ``cepheus_me`` SIGNOFF
  PASS, 31 checks, setup +0.346 ns, hold +0.076 ns, 229.47 mW, die 5.4799e+06 um2. Both record
  checks passed.
- Flat timing +0.239 / +0.000 ns, across an engine edge +0.470 / +0.188 ns; grid 1.238% VDD and
  0.874% VSS; idle power 11.0%; coverage and mutants as in the release run; the top's port slacks
  the same listed miss, up to 120.0 ps at slow.

Every figure equals the release run's. After the run, on the same build, ``make packages-fault``
(a module that its package does not provide) and ``make prerequisites-fault`` found their faults.
With the two packages then removed again, the CI script passed on a clean clone of ``42e9843``
with an empty home folder in 17 minutes, after installing them the same way.

Release 1.3
-----------

Release 1.3 is commit ``9a9128c``: release 1.2's function built from its RTL, and the top's band
from the 2.25:1 outline (``band.rst``). It was cloned into an empty folder beside the project, with
``build/`` linked to an empty cache folder, and ``make -j4 signoff NUM_THREADS=4`` ran once. The
prerequisite check passed before the first step. The run built both levels from the RTL to GDS,
built and read back the hand-off views of all four modes, ran the floorplan, flow, four-state
reset, random-start, scan shift and capture and BIST checks, then the sign-off command at each
level and the project's own steps.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - whole run
     - 49 minutes 39 seconds, ``WHOLE SIGN-OFF PASSED: both levels signed off; own steps PASSED
       but for listed misses in: views-ports``, exit 0
   * - ``me_engine``
     - SIGNOFF PASS, 30 checks passed (lock among them), setup +0.594 ns, hold +0.091 ns, four modes
   * - ``cepheus_me``
     - SIGNOFF PASS, 31 checks passed, setup +0.217 ns, hold +0.074 ns, four modes, the engine's
       run read by ``levels``, both die-area goals met (5,479,908 um2 against 5,490,000)
   * - ``capture`` at sign-off
     - engine setup +24.283 ns, hold +0.091 ns; top setup +1.876 ns, hold +0.074 ns
   * - views read back (``make views-check``)
     - every read-back passed: timing of both netlists at three corners, the top's views in its
       wrapper in four modes at three corners, the plain-number SDCs within 0.05 ps of the session
       that wrote them, the mode views' arcs, both LEFs and GDS, and 421 of 421 top pins routed
       from outside
   * - floorplan and flow checks
     - both levels passed, with 288 engine and 384 top spares tied and counted
   * - four-state reset, random start
     - passed, 8 of 8 random starts
   * - scan shift and capture, BIST on the final netlists
     - 4 engine chains and 24 top chains shifted, 80 capture patterns and a reset pattern with no
       mismatch at either level, 6 and 12 BIST checks passed
   * - final netlists against the RTL
     - both proved
   * - flat timing, slow at maximum and fast at minimum RC
     - setup +0.093 ns, hold +0.029 ns over four modes, ``capture`` +1.957 / +0.029 ns
   * - grid report at 1.25 times peak
     - 1.008% VDD, 1.224% VSS summed, worst density 26.8% of the DC limit (a north tap, VSS)
   * - idle power
     - 11.7% of the workload's standard-cell power
   * - hand-off port slacks against the sign-off (``make views-ports``)
     - engine within 47.7 ps; top up to 132.3 ps at slow, 82.9 ps at typ, 55.6 ps at fast against
       100 ps, a listed miss of ``signoff/pending`` (``views_ports_cepheus_me``)

The mutants were drawn by these runs. The engine's draw caught 29 of 30 (survivor 14) and 16 of 20
control mutants (survivors 90, 95, 96 and 109), and the top's 28 of 30 (5 and 8) and 19 of 20 (97),
the survivors that the record Mutant survivors explains. The sign-off record (``signoff.csv``) was
renewed at 2.25:1 with ``--record`` on the build of ``6e0ff9f``, and both levels' record checks
passed against it. The kit's extra DRC rules ran outside the run (``drc_extra.rst``) and passed.

Sign-off excerpts::

    signoff 1.6d: me_engine (block, ihp-sg13g2)
    PASS  lock         3 of 3 items passed
    PASS  slack        84 of 84 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       15 of 15 items passed
    figures: ... power_mw=50.779 period_ns=6.45 setup_slack_ns=0.59373 hold_slack_ns=0.090732
             timed_endpoints=29936 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: cepheus_me (block, ihp-sg13g2)
    PASS  antenna      1 of 1 items passed
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_block_cycles=243 synth_cells=21776 die_area_um2=5.4799e+06 ... power_mw=231.42
             period_ns=6.45 setup_slack_ns=0.21671 hold_slack_ns=0.0743
    SIGNOFF PASS cepheus_me: 31 passed; not applicable: frozen, rebuilt, faults

Not run or not checked in this run:

- The fault targets (``make equiv-fault-LEVEL``, ``scan-shift-fault``, ``views-ports-fault`` and
  the others) are not part of the release run. The equivalence faults ran on the build of
  ``5731da6`` and were found at both levels, ``band-report-fault`` on the build of ``999f8f0``, and
  ``views-arcs-fault`` on the build of ``6e0ff9f``.
- The top's DRC ran the kit's main rules (590); the extra rules ran outside the run.
- ``make band-report`` and ``make sizing`` are not part of the release run. Their figures in the
  plan and in ``band.rst`` come from the builds that they name.
- An earlier release run at ``ea125c0``, in a clone without the locked files beside it (so ``lock``
  was not applicable), passed both sign-offs and every step, but counted the listed miss as a
  failed own step. ``9a9128c`` changes only how the own steps report a listed miss.

Release 1.2
-----------

Release 1.2 is commit ``e32434a``, its third cut: the running minimum's gates of the edit are
mapped anew and the edit's nets run on Metal1 to Metal3, so that five masks change
(``eco_release12.rst``, Edit and Masks). The second cut at ``aaadb37`` changed seven masks and the
first at ``560e540`` nine (sections Second cut and First cut). It was cloned into an empty folder
beside the project, and ``make -j4 signoff NUM_THREADS=4`` ran there once with an empty
``build/``. The prerequisite check passed before the first step. The run rebuilt release 1.1 from
the RTL to GDS with its checks, sign-off runs and own steps, then applied the patches to a copy of
the RTL, bench and model, synthesized the patched RTL, rewired the routed engine's spares
(``eco/me_engine.tcl``), extracted and merged the edited engine, copied the top's own layout, built
and read back release 1.2's views, ran the ECO's checks, signed off both ECO configurations and ran
the own steps on the edited design.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - whole run
     - 77 minutes 9 seconds, ``WHOLE SIGN-OFF OPEN: releases 1.1 and 1.2; four configurations and
       6 own steps on each design; not signed off: cepheus_me_eco:OPEN``, exit 0
   * - ``me_engine`` (release 1.1)
     - SIGNOFF PASS, 30 checks passed, setup +0.520 ns, hold +0.090 ns, four modes
   * - ``cepheus_me`` (release 1.1)
     - SIGNOFF PASS, 31 checks passed, setup +0.180 ns, hold +0.045 ns
   * - ``me_engine_eco``
     - SIGNOFF PASS, 32 checks passed, setup +0.473 ns, hold +0.090 ns, four modes; equiv
       against the patched RTL's synthesis, frozen (15 items: placement, base layers, pins, pin
       order, outline, ports, clock tree, and the layers Via3, Metal4, Via4, Metal5, TopVia1,
       TopMetal1, TopVia2 and TopMetal2), goals of 0 cells added, removed, resized and moved, and
       the old tie rule as a bench fault
   * - ``cepheus_me_eco``
     - SIGNOFF OPEN, 31 checks passed, setup +0.180 ns, hold +0.045 ns; frozen open on its tool
       row (the final DEF equals its start); ``levels`` read the engine's ECO run
   * - ECO checks
     - the top's DEF and netlist equal release 1.1's (``make eco-top-frozen``); supply nets
       unchanged and five layers changed by the edit (Metal1 to Metal3, Via1, Via2), none beyond
       them; 22 nets of the edit routed again and 3 neighbours taken up; the flat case passes on
       the patched RTL and fails on release 1.1's at the first refined vector; the cases equal
       what the patched model writes; the model's tests pass; 8 of 288 engine spares used by the
       ECO, the others tied and open
   * - engine views against release 1.1's (``make eco-views-arcs``)
     - 716 arcs in every mode and corner, none added or removed, largest port arc change 0.14 ps
       at slow, 0.08 ps at typ and 0.05 ps at fast (``scan_out[2]``); the minimum period,
       exempt, grows by up to 173.0, 150.2 and 77.9 ps
   * - views, four-state reset, random start, scan shift and capture, BIST, on the edited design
     - every read-back passed; 8 of 8 random starts; 4 engine and 24 top chains shifted, capture
       patterns with no mismatch at either level; 6 and 12 BIST checks passed
   * - final netlists against the patched RTL
     - both proved
   * - flat timing with the four edited engines
     - setup +0.117 ns in ``func`` and ``mbist`` at slow (the engine's path through the fix, on
       the layout tool's extraction), hold +0.018 ns; ``capture`` +1.478 / +0.018 ns; across an
       engine edge +0.163 / +0.209 ns
   * - grid report at 1.25 times peak
     - 1.213% VDD, 0.982% VSS summed, worst density 26.6% of the DC limit (a north tap, VSS)
   * - idle power
     - 11.7% of the workload's standard-cell power
   * - hand-off SDCs against the sign-off's port slacks
     - worst 33.5 ps (engine) and 92.6 ps (top), within 0.1 ns

The release 1.1 half gave the figures of release 1.1's own run. All four final DEFs (both levels of
release 1.1, the edited engine and the top of release 1.2) equal byte for byte those of the working
build of ``e32434a``, and release 1.1's equal those of the earlier cuts. The top's final DEF of
release 1.2 is release 1.1's. The record check passed in all four runs. The mutants were drawn by
these runs: the engine's ECO run kept release 1.1's survivors (14; control 90, 95, 96 and 109), and
the top's ECO run caught 28 of 30 (survivors 5 and 8) and 19 of 20 (97).

Sign-off excerpts of the ECO configurations::

    signoff 1.6d: me_engine_eco (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  bench        15 of 15 items passed, 47 s
    PASS  slack        84 of 84 items passed, 78 s
    PASS  frozen       15 of 15 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 197 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  lvs          10 of 10 items passed, 280 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 79 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... synth_cells=21117 power_mw=50.305 period_ns=6.45 setup_slack_ns=0.47286
             hold_slack_ns=0.089889 timed_endpoints=29936 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS me_engine_eco: 32 passed; not applicable: rebuilt, levels

    signoff 1.6d: cepheus_me_eco (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  slack        96 of 96 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  macros       11 of 11 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 379 s
    PASS  lvs          11 of 11 items passed, 523 s
    PASS  drc          3 of 3 items passed, 540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=229.97 period_ns=6.45 setup_slack_ns=0.18008 hold_slack_ns=0.045404
             timed_endpoints=96006 exceptions=24 excepted_endpoints=584 max_delays_ns=6.45
    SIGNOFF OPEN cepheus_me_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

Rebuild on a replaced machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build machine was replaced after the release run. On the new machine, with an empty
``build/`` at ``c287804`` (records only after ``e32434a``; the design, flow and scripts are
release 1.2's), ``make -j4 signoff NUM_THREADS=4`` first stopped at the prerequisite check, which
named python3-numpy and python3-matplotlib with their apt line. After that line the run took 81
minutes and ended with the same verdict line and figures as the release run: ``me_engine`` and
``me_engine_eco`` SIGNOFF PASS (setup +0.520 and +0.473 ns, hold +0.090 ns), ``cepheus_me``
SIGNOFF PASS and ``cepheus_me_eco`` SIGNOFF OPEN on its tool row (setup +0.180 ns, hold +0.045
ns, 229.97 mW), the same 22 nets routed again with the same 3 neighbours taken up and five
layers changed, flat timing +0.117 / +0.018 ns, grid 1.213% VDD and 0.982% VSS, idle 11.7%, and
every own step passing. The frozen check alone, run again on this build with sign-off 1.6d, gave
the same stop. The CI script then passed on a clean clone of ``11380b1`` with an empty home folder
in 18 minutes, on the same machine. On 2026-12-25 the frozen check alone was run once more on
the same build (``signoff run signoff/cepheus_me_eco.toml --only frozen`` with its own output
folder, sign-off 1.6d) and stopped the same way in 4 seconds.

Second cut
~~~~~~~~~~

The second cut, commit ``aaadb37``, routed the first mapping of the edit on Metal1 to Metal4, so
seven masks changed (Metal1 to Metal4, Via1 to Via3). Its release run, made the same way, ran 90
minutes 1 second and ended with the same verdict: ``me_engine_eco`` SIGNOFF PASS with setup +0.382
ns and hold +0.090 ns (frozen held Via4 to TopMetal2, 13 items), ``cepheus_me_eco`` SIGNOFF OPEN on
its tool row, flat timing setup +0.026 ns through the fix, the largest port arc change against
release 1.1 0.17 ps, and every own step passing (port slacks within 33.4 and 92.6 ps of the
sign-off's). Every fault target found its fault on its build, and the kit's extra DRC rules passed
there with no marker in 39 minutes. The third cut replaces it; its release 1.1 half is the same.

First cut
~~~~~~~~~

The first cut of release 1.2, commit ``560e540``, routed the edit's nets on any layer up to Metal5,
so nine masks changed (Metal1 to Metal5, Via1 to Via4). Its release run, made the same way, ran 90
minutes 9 seconds and ended with the same verdict: ``me_engine_eco`` SIGNOFF PASS with setup
+0.371 ns and hold +0.090 ns (frozen held the top metals only), ``cepheus_me_eco`` SIGNOFF OPEN on
its tool row, flat timing setup +0.019 ns through the fix, the largest port arc change against
release 1.1 0.250 ps, and every own step passing with the grid, idle and port figures above
(engine port slack within 33.6 ps of the sign-off's). The second and third cuts replace it; their
release 1.1 half is the same.

First attempt of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run, at ``70e773b`` in a folder with no locked files beside it, ran 91 minutes.
Its sign-off runs found no locked files to compare (``lock`` not applicable) and its build had no
synthesis of the patched RTL, since ``make eco-synth`` had made it by hand on the working build:
``me_engine_eco`` stopped on ``files.synth`` in size, equiv and gatesim, and ``cepheus_me_eco``
failed ``levels`` on that run. Every other check and own step passed. Commit ``560e540`` makes that
synthesis the first ECO check, and the release run was repeated beside the locked files.

After the run
~~~~~~~~~~~~~

Every fault target then ran on the release build itself, after the run had ended, and each found
its fault: the pin order, a spare flop's clock on a clock net (placed and final), a stuck root clock
gate, the scan faults (a reconnected scan input, scan enables tied low and high at each level), a
stuck SRAM bit at each level, the sizing fault, a moved spare, the covered and narrowed LEF
openings, a changed arc, a changed budget, a helper-sourcing SDC and a missing sign-off report in
the views, a missing prerequisite, an ECO edit that adds a cell, a swapped gate at each level
(proofs NOT-EQUIVALENT), and of the ECO: the cases, the vectors, a used spare that drives nothing,
a changed top DEF, a changed arc of the edited engine's views, the supply wiring moved, and masks
allowed that leave out Via2 and Metal3. The metal-only ECO stage also ran once with the engine's
example edit there (``make eco-metal-me_engine``): no router violation, no unrouted net, three nets
of the edit routed again and one neighbour taken up, supply wiring unchanged.

The kit's extra DRC rules ran on the release build's top GDS (``make drc-extra``), outside the
release run, and passed with no marker in 34 minutes (``drc_extra.rst``). The routed pictures were
drawn from the working build's final DEFs, which equal the release's (``make pictures`` with the
ECO's build folder). ``signoff run signoff/me_engine_eco.toml --record`` on the working build wrote
the engine ECO's figures to ``signoff.csv``. The CI script (``.ci/run``) passed on a clean clone of
``e07bdbc`` with an empty home folder in 20 minutes, beside these runs.

Not run or not passed
~~~~~~~~~~~~~~~~~~~~~

- ``cepheus_me_eco`` is SIGNOFF OPEN: the sign-off's frozen check cannot compare a layout equal to
  its start, and reads no layout tool database as a start (schema 0.139 against 0.129). ``make
  eco-top-frozen`` stands in. A probe run of the frozen check alone with release 1.1's top netlist
  as start, which serves only the netlist kinds, passed netlist, ports and clock_tree; the layout
  kinds (placement, base layers, pins, pin order, outline) need a layout start. The check stopped
  the same way in the release run at ``e32434a``. Release 1.2's
  top is therefore not signed off by the sign-off command.
- The grid report's record says the work tree had uncommitted changes in ``runs/idle_power.rst``:
  the idle report, which ran just before it in the same run, had written that file.

Release 1.1
-----------

Release 1.1 is commit ``f3791f9``. It was cloned into an empty folder with ``build/`` linked to an
empty cache folder, and ``make -j4 signoff NUM_THREADS=4`` ran once. The prerequisite check passed
before the first step. The run rebuilt both levels from the RTL to GDS with the capture mode among
the layout's modes and the spare bundles in place, built and read back the hand-off views of all
four modes, ran the floorplan, flow, four-state reset, random-start, scan shift and capture and BIST
checks, then the sign-off command at each level and the project's own steps.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - whole run
     - 46 minutes 55 seconds, ``WHOLE SIGN-OFF PASSED: both levels and 5 own steps``
   * - ``me_engine``
     - SIGNOFF PASS, 30 checks passed, setup +0.520 ns, hold +0.090 ns, four modes
   * - ``cepheus_me``
     - SIGNOFF PASS, 31 checks passed, setup +0.180 ns, hold +0.045 ns, four modes, the engine's
       run read by ``levels``
   * - ``capture`` at sign-off
     - engine setup +24.302 ns, hold +0.090 ns; top setup +1.249 ns, hold +0.045 ns
   * - views read back (``make views-check``)
     - every read-back passed: timing of both netlists at three corners, the top's views in its
       wrapper in four modes at three corners, the plain-number SDCs within 0.05 ps of the
       helper's budgets, the mode views' arcs, both LEFs and GDS, and 421 of 421 top pins routed
       from outside
   * - floorplan and flow checks
     - both levels passed, with 288 engine and 384 top spares tied and counted
   * - four-state reset, random start
     - passed, 8 of 8 random starts
   * - scan shift and capture, BIST on the final netlists
     - 4 engine chains and 24 top chains shifted, 80 capture patterns and a reset pattern with no
       mismatch at either level, 6 and 12 BIST checks passed
   * - final netlists against the RTL
     - both proved
   * - flat timing, slow at maximum and fast at minimum RC
     - setup +0.163 ns, hold +0.018 ns over four modes, ``capture`` +1.478 / +0.018 ns
   * - grid report at 1.25 times peak
     - 1.212% VDD, 0.982% VSS summed, worst density 26.6% of the DC limit (a north tap, VSS)
   * - idle power
     - 11.7% of the workload's standard-cell power

Both final DEFs equal byte for byte those of the build that renewed the sign-off record for the
capture mode's timing figures, so the record check passed at both levels. The mutants were drawn
by these runs. The engine's draw caught 29 of 30 (survivor 14) and 16 of 20 control mutants
(survivors 90, 95, 96 and 109), and the top's 27 of 30 (5, 8 and 25) and 19 of 20 (97). These are
the survivors that the record Mutant survivors explains. Engine survivor 10 of release 1.0 is
caught by the wrap case.

Sign-off excerpts::

    signoff 1.6d: me_engine (block, ihp-sg13g2)
    PASS  slack        84 of 84 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       15 of 15 items passed
    figures: ... power_mw=50.301 period_ns=6.45 setup_slack_ns=0.51975 hold_slack_ns=0.089889
             timed_endpoints=29936 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: cepheus_me (block, ihp-sg13g2)
    PASS  crossings    9 of 9 items passed
    PASS  slack        96 of 96 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=229.95 period_ns=6.45 setup_slack_ns=0.18006 hold_slack_ns=0.045404
             timed_endpoints=96006 exceptions=24 excepted_endpoints=584 max_delays_ns=6.45
    SIGNOFF PASS cepheus_me: 31 passed; not applicable: frozen, rebuilt, faults

After the run
~~~~~~~~~~~~~

The release's ``make views-check`` ran before the sign-off, so its port comparison had no sign-off
report to read. On the release build, ``make views-ports`` (added to the own steps after the
release) compared every mode and corner with the sign-off's own reports: worst 0.05 ps against the
helper's session, and 33.5 ps (engine) and 92.6 ps (top) against the sign-off, within the stated
0.1 ns.

Every fault target then ran on a build whose final DEFs equal the release's byte for byte (the
working build of ``f3791f9`` and the commits after it), and each found its fault: the scan faults
(a reconnected scan input, scan enables tied low, and a scan enable tied high at each level, which
only the capture check sees), a stuck SRAM bit at each level, the pin order, a spare flop's clock on
a clock net (placed and final), a moved spare, an ECO edit that adds a cell, the ECO's supply
wiring, a missing prerequisite, the covered and narrowed LEF openings, a changed arc, a changed
budget and a helper-sourcing SDC in the views, a missing sign-off report, a swapped gate at each
level (proofs NOT-EQUIVALENT) and a stuck root clock gate. The metal-only ECO stage ran once with
the engine's example edit on that build: no router violation, no unrouted net, three nets of the
edit routed again and two neighbours taken up by the router, supply wiring unchanged.

Not run or not passed
~~~~~~~~~~~~~~~~~~~~~

- The top's DRC ran the kit's main rules (590), as at every top run since the extra rules' first
  part ran past 21 minutes.
- The metal-only ECO stage is not part of the release run. It ran only as described above, and
  its edited database was not extracted, timed or signed off.
- ``make eco-wires-fault`` stopped on its first try, because it reads the ECO stage's output and
  no rule makes that for it. It found its fault after ``make eco-metal-me_engine`` with the example
  edit had run.
- The capture check leaves 3,818 top and 138 engine registers uncompared, behind clock gates that
  no random load opens (record Scan capture).

Release 1.0
-----------

Release 1.0 is commit ``051188f``. It was cloned into an empty folder with ``build/`` linked to an
empty cache folder, and ``make signoff NUM_THREADS=4`` ran once. The run rebuilt both levels from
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

First attempt of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-fault bist-netlist-fault check-floorplan-fault`` on the first run's build
(whose layout inputs equal the release's) found every planted fault: a scan input reconnected
and a scan enable tied in an engine chain, a top chain's scan enable tied, a stuck SRAM bit at
each level, and two pin groups swapped in the engine's order file.

Not run or not passed
~~~~~~~~~~~~~~~~~~~~~

- The top's DRC ran the kit's main rules (590). The extra rules are left out, as at every top
  run since the first part of them ran past 21 minutes.
- ``make equiv-fault-me_engine`` named instances of an older netlist and ended with exit 2 (no
  answer). After the release run both fault targets were given gates of the current netlist
  (commit after ``051188f``), and on the release build both proofs found the swapped gate
  (EQUIV FAULT FOUND at each level).
- Mutants were drawn by the sign-off runs themselves. The survivors are explained in the mutants
  record, from an earlier draw.
