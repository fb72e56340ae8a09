Release 1.2 ECO
===============

Release 1.2 changes the tie order inside a candidate to center first (interface specification,
Cost) by a metal-only edit of release 1.1's final engine. The figures below first came from the
working build of ``a57e58a``, whose release 1.1 databases equal those of the release 1.1 run at
``f3791f9``. The release run of 1.2 at ``560e540`` (record Release 1.2 in ``release.rst``) gave
the same final DEFs byte for byte and the same sign-off figures; the checks below are its own.

Edit
----

The edit (``eco/me_engine.tcl``) rewires eight spares of the decision unit's first bundle, which
lies between the two comparisons it changes, and two inputs each of the comparisons' bit-0 gates
``_20054_`` (row minimum) and ``_19931_`` (running minimum). The inverters that fed those inputs in
release 1.1 feed the new gates. The stage (``flow/eco/me_engine.tcl``) found no cell added,
removed, resized or moved, and the router left no violation. It routed 22 nets again, 8 of them
new, and took up 2 neighbouring nets (``_02148_``, ``net2351``). The supply wiring is unchanged.
The longest new net is 117 um, and ``rows_pass[0]`` grew by 183 um to reach the bundle.

Three mappings were laid out before this one, each judged by the flow's final report at slow.

.. list-table:: Mappings of the edit and the engine's worst setup slack in the flow's final report
   :header-rows: 1

   * - mapping
     - setup (ns)
     - cause
   * - full compare of pass 1 and step 1, three gates from the second bundle 300 um east
     - -1.521
     - a NAND3 and a NAND2 driving 62 fF each on the running minimum's bit 0
   * - odd-bit tests (the RTL patch now tests ``pass_index[0]``, ``rows_pass[0]`` and
       ``row_step_q[0][0]``, since passes and steps count 0 to 2), first bundle only
     - -0.098
     - ``rows_pass[0]`` now drives 0.085 pF (slew 0.54 ns), then a NAND2 with fanout 2 and an o21ai
   * - the same with the late pair on ``_19931_``'s faster B inputs
     - -0.058
     - as above
   * - each late input through its own two gates, NAND3 then NAND2, release 1.1's inverters reused
     - +0.019
     - 

.. list-table:: Engine timing, release 1.1 against release 1.2 (slow corner, func)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, layout tool's final report (ns)
     - +0.267
     - +0.019
   * - hold, layout tool's final report (ns)
     - +0.081
     - +0.081
   * - setup, sign-off (ns)
     - +0.520
     - +0.371
   * - hold, sign-off (ns)
     - +0.090
     - +0.090

The sign-off figures of release 1.1 are from its release run, those of release 1.2 from
``signoff run signoff/me_engine_eco.toml --record`` on the working build, which the release run of
1.2 repeated.

Masks
-----

The wiring comparison (``scripts/eco_wires.py``) finds changed wires and vias on Metal1 to Metal5
and Via1 to Via4. Every front-end layer, Cont and the top metals are unchanged, which the
sign-off's ``frozen`` check holds (base_layers, and the layers TopVia1 to TopMetal2). A run with the
global router kept below Metal4 around the edit still used Metal4 and Metal5, and a detailed route
with Metal3 as its top layer routed all 5,704 nets with wires above it anew (68,548 violations), so
that was dropped. Keeping Metal4 and Metal5 would need the edit's nets routed in a session of their
own with every other net held, which was not tried.

Checks in the release run
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/me_engine_eco.toml``
     - SIGNOFF PASS, 32 checks (equiv against the patched synthesis, rtl, frozen, goals with no cell
       added, removed, resized or moved, bench with the flat and ties runs, mutants with the
       survivors of release 1.1, the old tie rule as a bench fault, the record of
       ``runs/signoff.csv``)
   * - ``make eco-flat``, ``make eco-flat-release11``
     - the flat case passes on the patched RTL and fails on release 1.1's at the first refined
       vector (``runs/eco_flat.rst``)
   * - ``make eco-cases``, ``make eco-model-test``
     - pass
   * - four-state reset, random starts, scan shift and capture, BIST, flow check (8 spares used by
       the ECO, the others tied and open), the top's DEF and netlist against release 1.1's, every
       view read-back of ``make views-check`` on the ECO's views
     - pass
   * - engine views of every mode and corner against release 1.1's (``make eco-views-arcs``)
     - 716 arcs each, none added or removed, largest port arc change 0.25 ps at slow, 0.14 ps at
       typ and 0.08 ps at fast (``cand_data`` hold); the clock's minimum period, which follows the
       engine's worst inside path, grows by 248, 235 and 122 ps, and is printed but not held
   * - ``signoff run signoff/cepheus_me_eco.toml``
     - SIGNOFF OPEN, 31 checks passed (setup +0.180 ns, hold +0.045 ns, as release 1.1, with the
       edited engine's GDS, views and netlist in gatesim); frozen stops with "frozen.start is the
       final layout itself", since the top's own layout is release 1.1's, and is a tool row of
       ``signoff/pending`` with ``make eco-top-frozen`` in its place

The own steps after the sign-off passed on the edited design: the equivalence proofs of both
final netlists against the patched RTL, flat timing of the top with the four edited engine
netlists (setup +0.019 ns in ``func`` and ``mbist`` at slow, the engine's path through the fix on
the layout tool's extraction; hold +0.018 ns at fast), the grid report (1.213% VDD and 0.982% VSS
summed at 1.25 times peak, ``grid.rst``), idle power (11.7%, ``idle_power.rst``) and the port
slacks of the hand-off SDCs against the sign-off's reports (worst 33.6 ps and 92.6 ps).

Sign-off excerpts
-----------------

The last lines of both runs on the working build of ``a57e58a`` (the release run's are in
``release.rst``)::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  bench        15 of 15 items passed, 76 s
    PASS  slack        84 of 84 items passed, 109 s
    PASS  frozen       11 of 11 items passed, 111 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 273 s
    PASS  lvs          10 of 10 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 341 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 84 s
    SIGNOFF PASS me_engine_eco: 31 passed; not applicable: rebuilt, levels, record

    OPEN  frozen       0 of 1 items passed, 6 s
    PASS  slack        96 of 96 items passed, 128 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  rtl          6 of 6 items passed, 215 s
    PASS  gatesim      24 of 24 items passed, 421 s
    PASS  lvs          11 of 11 items passed, 599 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN cepheus_me_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
