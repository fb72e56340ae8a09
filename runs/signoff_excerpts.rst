Sign-off excerpts
=================

Function checks and early runs of the sign-off command at both levels, on the RTL and placed
layouts of the third run in ``runs.rst``. Only these groups were run; the rest of the sign-off
waits for routed layouts.

``signoff run signoff/me_engine.toml --only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  mutants      2 of 2 items passed, 148 s
    figures: bench_block_cycles=243

The engine's mutant score was 26 of 30 over all modules and 14 of 20 in control logic, the
second exactly at its floor of 70%.

``signoff run signoff/cepheus_me.toml --only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 27 s
    OPEN  mutants      1 of 2 items passed, 497 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

``signoff run signoff/me_engine.toml --early build/me_engine/place.def``::

    PASS  exceptions   3 of 3 items passed, 21 s
    PASS  constrained  26 of 26 items passed, 21 s
    PASS  sdc          32 of 32 items passed, 21 s
    figures: timed_endpoints=35097 exceptions=6 excepted_endpoints=0

``signoff run signoff/cepheus_me.toml --early build/cepheus_me/place.def``::

    PASS  exceptions   3 of 3 items passed, 44 s
    PASS  constrained  26 of 26 items passed, 44 s
            note: 16 scan pins have no driver yet, which only an early run allows
            note: timed by set_max_delay alone, with no port budget: trst_n
    PASS  sdc          33 of 33 items passed, 45 s
    figures: timed_endpoints=1.042e+05 exceptions=20 excepted_endpoints=452 max_delays_ns=6.45

Whole runs on the routed layouts
--------------------------------

``signoff run signoff/me_engine.toml --record`` at ``0a0841a``, the lines of each check and the
verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  crossings    4 of 4 items passed, 65 s
    PASS  bench        15 of 15 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 95 s
    PASS  corners      15 of 15 items passed, 98 s
    PASS  electrical   28 of 28 items passed, 98 s
    PASS  slack        63 of 63 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  clocks       15 of 15 items passed, 152 s
    PASS  constrained  26 of 26 items passed, 152 s
    PASS  sdc          32 of 32 items passed, 168 s
    PASS  power        3 of 3 items passed, 242 s
    PASS  routing      6 of 6 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  rtl          6 of 6 items passed, 258 s
    PASS  ir           2 of 2 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  lvs          10 of 10 items passed, 394 s
    PASS  drc          3 of 3 items passed, 709 s
    SIGNOFF PASS me_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/cepheus_me.toml --record`` at ``2d5832e``, with the engine's run above found
for the levels check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  crossings    7 of 7 items passed, 113 s
    PASS  macros       11 of 11 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  corners      15 of 15 items passed, 132 s
    PASS  electrical   28 of 28 items passed, 132 s
    PASS  slack        72 of 72 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 234 s
    PASS  clocks       21 of 21 items passed, 316 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  constrained  26 of 26 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 318 s
    PASS  sdc          33 of 33 items passed, 355 s
    PASS  routing      6 of 6 items passed, 373 s
    FAIL  ir           1 of 2 items passed, 434 s
            fail drop/VSS: 1.4715 % (at most 1), 17.7 mV at u_engine3 (3060.84, 1037.4)
    PASS  lvs          11 of 11 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 600 s
    PASS  drc          3 of 3 items passed, 602 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL cepheus_me (not signed off): 28 passed; failed: ir; open: goals; not applicable: frozen, rebuilt, faults, record

The goals check also lists the block-time goal as open (243 against the nine-lane 112), as
``signoff/pending`` gives it.

Release run
-----------

From ``make signoff NUM_THREADS=4`` at ``051188f`` (run record Release run). Check lines and
verdicts only, in the order printed.

``signoff run signoff/me_engine.toml --out build/signoff/me_engine``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  grid         7 of 7 items passed, 11 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  crossings    4 of 4 items passed, 34 s
    PASS  macros       7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   28 of 28 items passed, 90 s
    PASS  corners      15 of 15 items passed, 91 s
    PASS  slack        63 of 63 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  exceptions   3 of 3 items passed, 145 s
    PASS  constrained  26 of 26 items passed, 145 s
    PASS  clocks       15 of 15 items passed, 145 s
    PASS  sdc          32 of 32 items passed, 146 s
    PASS  power        3 of 3 items passed, 188 s
    PASS  routing      6 of 6 items passed, 189 s
    PASS  rtl          6 of 6 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 190 s
    PASS  ir           2 of 2 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 269 s
    PASS  drc          3 of 3 items passed, 504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=243 synth_cells=21075 die_area_um2=1.0162e+06 core_area_um2=1.0007e+06 cell_area_um2=4.0487e+05 wire_length_um=1.4765e+06 power_mw=50.449 period_ns=6.45 setup_slack_ns=0.53099 hold_slack_ns=0.09283 timed_endpoints=22452 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS me_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/cepheus_me.toml --out build/signoff/cepheus_me``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  bench        16 of 16 items passed, 64 s
    PASS  crossings    7 of 7 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  electrical   28 of 28 items passed, 87 s
    PASS  corners      15 of 15 items passed, 87 s
    PASS  macros       11 of 11 items passed, 89 s
    PASS  slack        72 of 72 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  clocks       21 of 21 items passed, 287 s
    PASS  exceptions   3 of 3 items passed, 288 s
    PASS  constrained  26 of 26 items passed, 288 s
    PASS  power        4 of 4 items passed, 290 s
    PASS  sdc          33 of 33 items passed, 299 s
    PASS  routing      6 of 6 items passed, 344 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  lvs          11 of 11 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  drc          3 of 3 items passed, 553 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=243 synth_cells=21776 die_area_um2=5.812e+06 core_area_um2=1.4179e+06 cell_area_um2=7.7241e+05 wire_length_um=3.511e+06 power_mw=230.49 period_ns=6.45 setup_slack_ns=0.20335 hold_slack_ns=0.05146 timed_endpoints=72005 exceptions=20 excepted_endpoints=452 max_delays_ns=6.45
    SIGNOFF PASS cepheus_me: 31 passed; not applicable: frozen, rebuilt, faults
