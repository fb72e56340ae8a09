Release 1.2 ECO
===============

Release 1.2 changes the tie order inside a candidate to center first (interface specification,
Cost) by a metal-only edit of release 1.1's final engine. The figures below come from the working
build of commit ``f0a2137``, whose release 1.1 databases equal those of the release 1.1 run at
``f3791f9``. The release run of 1.2 from a fresh clone has not been made yet.

Edit
----

The edit (``eco/me_engine.tcl``) rewires eight spares of the decision unit's first bundle, which
lies between the two comparisons it changes, and two inputs each of the comparisons' bit-0 gates
``_20054_`` (row minimum) and ``_19931_`` (running minimum). The stage (``flow/eco/me_engine.tcl``)
found no cell added, removed, resized or moved, and the router left no violation. It routed 22
nets again, 8 of them new, and took up 3 neighbouring nets (``_02122_``, ``_02148_``,
``net2351``). The supply wiring is unchanged. The longest new net is 133 um, and the pass and lane
nets that reach the bundle grew by up to 177 um.

The first edit took pass 1 and the center step by their full compare, and took three gates from
the decision unit's second bundle, 300 um east. The engine's worst setup slack in the flow's
final report fell to -1.521 ns, from a NAND3 and a NAND2 driving 62 fF each on the running
minimum's bit 0. Passes and steps count 0 to 2 at three lanes, so the RTL patch now tests their odd
bit, and every gate of the edit comes from the first bundle. Moving the late pair to the faster B
inputs of ``_19931_`` gained another 40 ps.

.. list-table:: Engine timing, release 1.1 against release 1.2 (slow corner, func)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, layout tool's final report (ns)
     - +0.267
     - -0.058
   * - hold, layout tool's final report (ns)
     - +0.081
     - +0.081
   * - setup, sign-off (ns)
     - +0.520
     - +0.308
   * - hold, sign-off (ns)
     - +0.090
     - +0.090

The sign-off figures of release 1.1 are from its release run, those of release 1.2 from
``signoff run signoff/me_engine_eco.toml`` on the working build. The layout tool's own extraction
puts the new worst path (``rows_pass[0]`` through the edit to ``cand_y[11]``) 58 ps short, so the
flow check of the edited engine fails, and ``signoff/pending`` lists it. Sign-off's own extraction
gives the path +0.308 ns.

Masks
-----

The wiring comparison (``scripts/eco_wires.py``) finds changed wires and vias on Metal1 to Metal5
and Via1 to Via4. Every front-end layer, Cont and the top metals are unchanged, which the
sign-off's ``frozen`` check holds (base_layers, and the layers TopVia1 to TopMetal2). A run with the
global router kept below Metal4 around the edit still used Metal4 and Metal5, and a detailed route
with Metal3 as its top layer routed all 5,704 nets with wires above it anew (68,548 violations), so
that was dropped. Keeping Metal4 and Metal5 would need the edit's nets routed in a session of their
own with every other net held, which was not tried.

Checks on the working build
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/me_engine_eco.toml --record``
     - SIGNOFF PASS, 31 checks (equiv against the patched synthesis, rtl, frozen, goals with no cell
       added, removed, resized or moved, bench with the flat and ties runs, mutants with the
       survivors of release 1.1, the old tie rule as a bench fault); its figures are recorded in
       ``runs/signoff.csv``
   * - ``make eco-flat``, ``make eco-flat-release11``
     - the flat case passes on the patched RTL and fails on release 1.1's at the first refined
       vector (``runs/eco_flat.rst``)
   * - ``make eco-cases``, ``make eco-model-test``
     - pass
   * - four-state reset, random starts, scan shift and capture, BIST on the edited netlists
     - pass
   * - flow check of the edited engine
     - fails on setup as above, listed
   * - view read-back timing of the edited engine at slow (``make views-check``)
     - fails on the same path, -0.058 ns in ``func`` and ``mbist``, since it times the hand-off SPEF,
       which is the layout tool's extraction; not listed, so ``make signoff`` fails on it
   * - engine views of every mode and corner against release 1.1's (``make eco-views-arcs``)
     - 716 arcs each, none added or removed, largest port arc change 0.25 ps at slow, 0.16 ps at
       typ and 0.09 ps at fast (``clk -> cand_data[4]`` hold); the clock's minimum period grows by
       325, 293 and 158 ps, because it follows the engine's worst inside path, and is printed but
       not held
