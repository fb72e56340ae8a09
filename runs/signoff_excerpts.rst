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
