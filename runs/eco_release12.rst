Release 1.2 ECO
===============

The make targets, patches and scripts named here are those of release 1.2's commit ``e32434a``.

Release 1.2 changes the tie order inside a candidate to center first (interface specification,
Cost) by a metal-only edit of release 1.1's final engine. It was first cut at ``560e540`` with the
edit's nets routed on Metal1 to Metal5 (nine masks), cut again at ``aaadb37`` with the same edit on
Metal1 to Metal4 (seven masks), and cut a third time at ``e32434a``, with the running minimum's gates
mapped anew and the edit's nets on Metal1 to Metal3 (five masks, sections Edit and Masks). The
figures below are those of the third cut, from its working build, whose release 1.1 databases equal
those of the release 1.1 run at ``f3791f9``; the record Release 1.2 in ``release.rst`` gives its
release run.

Edit
----

The edit (``eco/me_engine.tcl``) rewires eight spares of the decision unit's first bundle, which
lies between the two comparisons it changes, and two inputs each of the comparisons' bit-0 gates
``_20054_`` (row minimum) and ``_19931_`` (running minimum). The inverters that fed those inputs in
release 1.1 feed the new gates. The stage (``flow/eco/me_engine.tcl``) found no cell added,
removed, resized or moved, and the router left no violation. It routed 22 nets again, 8 of them
new, and took up 3 neighbouring nets (``_02148_``, ``net2351``, ``u_decision.row_sad_q[0][13]``).
Each of the 10 nets that lost a pin kept its wiring but the items that served the lost pins (2 to
14 items), and the 4 that only gained a pin kept all of theirs. The supply wiring is unchanged. The
longest new net is 119 um (``eco_row_lt_b``). ``rows_pass[0]`` and ``line_tag[9][3]``, whose
registers lie about 160 um east of the bundle, grew by 174 and 172 um to reach it.

The running minimum's pair was first (not ``row_sad_q`` or the center, ``run_sad`` or the center
and not ``row_sad_q``), which took ``rows_pass[0]`` into a NAND2 and a NAND3. Its register then
drove 96 fF at a slew of 0.61 ns, and the NAND3 on the late side added 0.26 ns. The pair is now
(not ``row_sad_q`` or ``run_sad``, the center or not ``row_sad_q`` and ``run_sad``), which ANDs to
the same terms: ``rows_pass[0]`` drives one NAND2, whose output goes through a second NAND2 to
``_19931_/B2``, and the first pair member needs no center at all. The same eight spares serve.

.. list-table:: Mappings of the edit and the engine's worst setup slack in the flow's final report
   at slow
   :header-rows: 1

   * - mapping
     - layers of the edit's nets
     - setup (ns)
     - cause
   * - full compare of pass 1 and step 1, three gates from the second bundle 300 um east
     - Metal1 to Metal5
     - -1.521
     - a NAND3 and a NAND2 driving 62 fF each on the running minimum's bit 0
   * - odd-bit tests (the RTL patch now tests ``pass_index[0]``, ``rows_pass[0]`` and
       ``row_step_q[0][0]``, since passes and steps count 0 to 2), first bundle only
     - Metal1 to Metal5
     - -0.098
     - ``rows_pass[0]`` now drives 0.085 pF (slew 0.54 ns), then a NAND2 with fanout 2 and an o21ai
   * - the same with the late pair on ``_19931_``'s faster B inputs
     - Metal1 to Metal5
     - -0.058
     - as above
   * - each late input through its own two gates, NAND3 then NAND2, release 1.1's inverters reused
     - Metal1 to Metal5; Metal1 to Metal4; Metal1 to Metal3
     - +0.019 (first cut); +0.026 (second cut); -0.017
     - ``rows_pass[0]`` drives 96 fF at a slew of 0.61 ns into the NAND3
   * - the running minimum's pair anew, ``rows_pass[0]`` into one NAND2 (input A)
     - Metal1 to Metal3
     - +0.087
     -
   * - the same with ``rows_pass[0]`` on the NAND2's input B (third cut)
     - Metal1 to Metal3
     - +0.117
     - ``rows_pass[0]`` drives 89 fF (0.71 ns), then 0.21 and 0.13 ns in the two NAND2 gates

.. list-table:: Engine timing, release 1.1 against release 1.2 (slow corner, func)
   :header-rows: 1

   * - figure
     - release 1.1
     - first cut (nine masks)
     - second cut (seven masks)
     - release 1.2 (five masks)
   * - setup, layout tool's final report (ns)
     - +0.267
     - +0.019
     - +0.026
     - +0.117
   * - hold, layout tool's final report (ns)
     - +0.081
     - +0.081
     - +0.081
     - +0.081
   * - setup, sign-off (ns)
     - +0.520
     - +0.371
     - +0.382
     - +0.473
   * - hold, sign-off (ns)
     - +0.090
     - +0.090
     - +0.090
     - +0.090

The sign-off figures of release 1.1 are from its release run, those of the three cuts of release
1.2 from their release runs.

Masks
-----

The wiring comparison (``scripts/eco_wires.py``) finds changed wires and vias on Metal1 to Metal3,
Via1 and Via2, and fails on any layer beyond these five (``make eco-masks-fault`` shows it failing
where Via2 and Metal3 are left out). Every front-end layer, Cont, Via3 and every layer above it are
unchanged, which the sign-off's ``frozen`` check holds (base_layers, and the layers Via3 to
TopMetal2).

The stage holds the upper masks in three ways (``flow/eco/spare_eco.tcl``, ``scripts/eco_hold.py``):

- The global route of the edit's nets runs on Metal2 and Metal3, so their guides stay below Metal4.
- The detailed router may leave its guides' layers, so while it runs, the free space of Via3,
  Metal4, Via4 and Metal5 in a box 40 um round every pin of the edit's nets is covered by
  obstructions that keep 0.65 um (Metal4, Metal5) and 0.5 um (Via3, Via4) clear of every shape
  already there, and the existing wiring is left as it is. A new wire could still fit in that ring
  beside its own net's wiring, so the hold steers the router, and the wiring comparison and the
  frozen check judge the result. The obstructions are taken off before the layout is saved. Its top
  layer stays Metal5, since a lower one took up every net wired above it (68,548 violations, in an
  earlier trial).
- An incremental global route takes the wires of every changed net off and lets the detailed router
  go on only from the parts that the net's new guides cover, so wiring kept on a held layer would be
  routed again. A net that loses a pin now keeps the wires that still serve its other pins (the
  items that touch a lost pin go, then every dangling item, until none is left), and the guides of
  every net that keeps wiring are widened over each GCell that the wiring touches. Without this,
  the tie net of the first spare group lost a Metal4 jog and two Via3 cuts.

.. list-table:: Layer ranges tried for the edit's nets, each judged by the stage's wiring comparison
   and the final stage's report at slow
   :header-rows: 1

   * - new wiring on
     - masks changed
     - setup (ns)
     - state
   * - Metal1 to Metal5 (release 1.2 at ``560e540``)
     - 9: Metal1 to Metal5, Via1 to Via4
     - +0.019
     - replaced
   * - Metal1 to Metal4, with Via4 and Metal5 held (release 1.2 at ``aaadb37``)
     - 7: Metal1 to Metal4, Via1 to Via3
     - +0.026
     - replaced
   * - Metal1 to Metal3, with Via3 to Metal5 held, the earlier mapping
     - 5: Metal1 to Metal3, Via1, Via2
     - -0.017 (``rows_pass[0]`` through the NAND2 and the o21ai)
     - dropped: 36 ps more in wire and slew on the path through the fix
   * - Metal1 to Metal3, with Via3 to Metal5 held, the new mapping (``e32434a``)
     - 5: Metal1 to Metal3, Via1, Via2
     - +0.117
     - taken
   * - Metal1 and Metal2, with Via2 to Metal5 held, the new mapping
     - 9: the router took up 99 more nets and changed Metal3 to Metal5 and Via2 to Via4 as well
     - -0.027
     - dropped: the wiring comparison fails and setup misses

The first trials of the hold, before the nets that lose pins kept their wiring, took up 106 to 139
neighbouring nets: the obstructions at first reached to within the spacing of shapes outside the box,
and the edit's own wiring on the held layers, taken off by the global route, was placed again beside
them.

Every other net held as special wiring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO notes of the sign-off's closing help give a further way to hold wires: in a scratch session
from the DEF, make each held net special, with its shapes as special wires, and route only the
changed nets. ``make eco-hold-trials`` runs this as a trial outside ``make signoff``
(``flow/eco/hold_trial.tcl``): it reads the DEF that the stage writes after the edit, turns the
wiring of every other net into special wiring shape for shape, routes the edit's nets with the
stage's guides and obstructions, calls the detailed router up to four times while violations are
left, and saves nothing. Its figures below are from ``make signoff`` and ``make eco-hold-trials
NUM_THREADS=4`` on an empty build of the commit that adds this section, whose ECO stage routed the
same 22 nets and took up the same three neighbours on the same five masks as the release run at
``e32434a``, with the same sign-off slacks (engine +0.473 / +0.090 ns, top +0.180 / +0.045 ns) and
verdicts.

.. list-table:: The edit routed with every other net held as special wiring (router violations
   left after each of four calls)
   :header-rows: 1

   * - trial
     - global route of the edit's nets; held
     - nets held
     - violations left
   * - ``m12``: three masks (Metal1, Via1, Metal2)
     - Metal1 and Metal2; Via2 to Metal5
     - 25,390
     - 61, 61, 61, 61
   * - ``m12free``: the same, nets wired on Metal1 and Metal2 alone left free
     - Metal1 and Metal2; Via2 to Metal5
     - 22,860 (2,530 free)
     - 33, 32, 31, 28
   * - ``m123``: five masks, as the release
     - Metal2 and Metal3; Via3 to Metal5
     - 25,390
     - 2, 2, 2, 2

All violations lie at the first spare bundle (x 148 to 172 um, y 84 to 109 um). In ``m12``, 32 are
shorts on Metal2, 13 shorts on Metal3, 9 cut shorts on Via2 and 7 spacing faults; 57 of the 61 lie
between the edit's own nets (the spare group's tie nets among them), which meet in the bundle's few
Metal2 tracks, and the router makes no progress after its first call. The 22 violations on Metal3
and Via2 all lie between the edit's own nets, where the obstructions leave room beside shapes already
there (the hold above). Freeing the nets wired on Metal1 and Metal2 alone halves them, and they fall
slowly (28 after four calls, 20 of them between the edit's own nets). With Metal3 open, two are
left: a Metal1 spacing fault between ``eco_pick_lt_n`` and ``u_decision.row_step_q[0][0]``, and a Metal2
short between the held ``net2351`` and ``u_decision.run_sad[0]``. The release's route cleared them
by taking up ``net2351`` and two other neighbours on the same five masks. So three masks are out of
reach of this edit even with every neighbour held, and five masks need the three neighbours that
the release route took up; release 1.2 stands as cut.

Checks in the release run
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/me_engine_eco.toml``
     - SIGNOFF PASS, 32 checks (equiv against the patched synthesis, rtl, frozen with Via3 to
       TopMetal2 held, goals with no cell added, removed, resized or moved, bench with the flat and
       ties runs, mutants with the survivors of release 1.1, the old tie rule as a bench fault, the
       record of ``runs/signoff.csv``)
   * - ``make eco-flat``, ``make eco-flat-release11``
     - the flat case passes on the patched RTL and fails on release 1.1's at the first refined
       vector (``runs/eco_flat.rst``)
   * - ``make eco-cases``, ``make eco-model-test``
     - pass
   * - the ECO stage's wiring comparison
     - supply nets unchanged, wiring changed on Metal1 to Metal3, Via1 and Via2 only
   * - four-state reset, random starts, scan shift and capture, BIST, flow check (8 spares used by
       the ECO, the others tied and open), the top's DEF and netlist against release 1.1's, every
       view read-back of ``make views-check`` on the ECO's views
     - pass
   * - engine views of every mode and corner against release 1.1's (``make eco-views-arcs``)
     - 716 arcs each, none added or removed, largest port arc change 0.14 ps at slow, 0.08 ps at
       typ and 0.05 ps at fast (``scan_out[2]``); the clock's minimum period, which follows the
       engine's worst inside path, grows by up to 173, 150 and 78 ps, and is printed but not held
   * - ``signoff run signoff/cepheus_me_eco.toml``
     - SIGNOFF OPEN, 31 checks passed (setup +0.180 ns, hold +0.045 ns, as release 1.1, with the
       edited engine's GDS, views and netlist in gatesim); frozen stops with "frozen.start is the
       final layout itself", since the top's own layout is release 1.1's, and is a tool row of
       ``signoff/pending`` with ``make eco-top-frozen`` in its place

The own steps after the sign-off passed on the edited design: the equivalence proofs of both
final netlists against the patched RTL, flat timing of the top with the four edited engine
netlists (setup +0.117 ns in ``func`` and ``mbist`` at slow, the engine's path through the fix on
the layout tool's extraction; hold +0.018 ns at fast), the grid report (1.213% VDD and 0.982% VSS
summed at 1.25 times peak, ``grid.rst``), idle power (11.7%, ``idle_power.rst``) and the port
slacks of the hand-off SDCs against the sign-off's reports (worst 33.5 ps and 92.6 ps).

Sign-off excerpts
-----------------

The release run's lines of both ECO configurations are in ``release.rst`` (Release 1.2).
