Runs
====

The first table holds the placement runs of both levels (runs 1 to 3) and the second the routed
runs (run 4 on). Each row gives the run and its change, the level, the last stage it reached,
the worst setup slack (WNS), the total negative slack (TNS), the worst hold slack, the global
route overflow, the DRC count, the die and the cell area.

The placement rows are at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops and clock
gates in, 5% derates and 0.2 ns setup uncertainty, as the flow's placement report gives them.
Those runs stopped before routing, so their overflow and DRC columns read "not routed".

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - die (um)
     - cell area (um2)
   * - 1, nine lanes
     - me_engine
     - place
     - +0.144
     - 0
     - +0.105
     - not routed
     - not routed
     - 1116.0 x 1557.4
     - 814,190
   * - 1, nine lanes
     - cepheus_me
     - place
     - +0.135
     - 0
     - +0.109
     - not routed
     - not routed
     - 4564.0 x 2175.7
     - 1,176,791
   * - 2, three lanes
     - me_engine
     - place
     - +0.299
     - 0
     - +0.117
     - not routed
     - not routed
     - 1004.2 x 1402.4
     - not recorded
   * - 2, three lanes
     - cepheus_me
     - place
     - +0.185
     - 0
     - +0.104
     - not routed
     - not routed
     - 4116.6 x 2081.2
     - not recorded
   * - 3, smaller coarse store, BIST capture register
     - me_engine
     - place
     - +0.579
     - 0
     - +0.130
     - not routed
     - not routed
     - 1009.9 x 1409.9
     - 547,000 (synthesis, SRAMs aside)
   * - 3, smaller coarse store, BIST capture register
     - cepheus_me
     - place
     - +0.632
     - 0
     - +0.094
     - not routed
     - not routed
     - 4139.7 x 1952.7
     - 741,000 (synthesis, SRAMs aside)

From run 4 on the stage is routed and the slack is the worst over every mode at slow and fast.
Sign-off rows give the sign-off's figures, and the others the flow's own final report.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - die (um)
     - cell area (um2)
   * - 4, area-reduced RTL, first route (``0a0841a``)
     - me_engine
     - sign-off, all checks
     - +0.365
     - 0
     - +0.077
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 406,025 (placed, SRAMs aside)
   * - 4, area-reduced RTL, first route (``1eec389``)
     - cepheus_me
     - sign-off, all checks
     - -0.488
     - -1.055
     - positive
     - 0
     - 0 (router)
     - 3513.8 x 1654.1
     - see the run record
   * - 5, slew limit, 27 strap sets of 20 um (``2d5832e``)
     - cepheus_me
     - sign-off, all checks
     - +0.198
     - 0
     - +0.074
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 770,367 (placed, macros aside)
   * - 6, 14 um engine straps, pin order, capacitance margin (``6f6003f``)
     - me_engine
     - sign-off, all checks
     - +0.531
     - 0
     - +0.093
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 404,874 (placed, SRAMs aside)
   * - 6, band at 60% of its free area (trial)
     - cepheus_me
     - sign-off, slack only
     - -0.080
     - -0.130
     - +0.091
     - 0
     - 0 (router)
     - 3513.8 x 1597.4
     - not recorded
   * - 7, band at 50%, timing ECO (``030e2a2``)
     - cepheus_me
     - sign-off, all checks
     - +0.203
     - 0
     - +0.051
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 772,408 (placed, macros aside)
   * - 8, capture mode, spares ahead of the placement repair (``015a971``)
     - me_engine
     - sign-off, all checks
     - +0.208
     - 0
     - +0.089
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 410,653 (placed, SRAMs aside)
   * - 8, capture mode, spares ahead of the placement repair (``015a971``)
     - cepheus_me
     - sign-off, all checks
     - +0.188
     - 0
     - +0.061
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 785,138 (placed, macros aside)
   * - 9, spares after the placement repair, release 1.1 (``f3791f9``)
     - me_engine
     - sign-off, all checks
     - +0.520
     - 0
     - +0.090
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 409,298 (placed, SRAMs aside)
   * - 9, spares after the placement repair, release 1.1 (``f3791f9``)
     - cepheus_me
     - sign-off, all checks
     - +0.180
     - 0
     - +0.045
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 771,574 (placed, macros aside)
   * - 10, release 1.2: run 9 with the engine's metal-only fix (``560e540``)
     - me_engine
     - sign-off, all checks
     - +0.371
     - 0
     - +0.090
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 409,298 (placed, SRAMs aside)
   * - 10, release 1.2: run 9 with the engine's metal-only fix (``560e540``)
     - cepheus_me
     - sign-off, all checks but frozen (a tool row)
     - +0.180
     - 0
     - +0.045
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 771,574 (placed, macros aside)
   * - 11, release 1.2 again: run 10's edit on Metal1 to Metal4, seven masks (``aaadb37``)
     - me_engine
     - sign-off, all checks
     - +0.382
     - 0
     - +0.090
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 409,298 (placed, SRAMs aside)
   * - 11, release 1.2 again: run 10's edit on Metal1 to Metal4, seven masks (``aaadb37``)
     - cepheus_me
     - sign-off, all checks but frozen (a tool row)
     - +0.180
     - 0
     - +0.045
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 771,574 (placed, macros aside)
   * - 12, release 1.2 a third time: the running minimum's gates mapped anew, Metal1 to Metal3, five masks (``e32434a``)
     - me_engine
     - sign-off, all checks
     - +0.473
     - 0
     - +0.090
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 409,298 (placed, SRAMs aside)
   * - 12, release 1.2 a third time: the running minimum's gates mapped anew, Metal1 to Metal3, five masks (``e32434a``)
     - cepheus_me
     - sign-off, all checks but frozen (a tool row)
     - +0.180
     - 0
     - +0.045
     - 0
     - 0 (router and deck)
     - 3513.8 x 1654.1
     - 771,574 (placed, macros aside)
   * - 13, release 1.2's function from RTL at the 415.4 um band (``5731da6``), flow only
     - cepheus_me
     - final, flow's extraction
     - +0.255
     - 0
     - +0.033
     - 0 (2,591 gcell edges over the adjusted capacity)
     - 0 (router)
     - 3513.8 x 1654.1
     - 773,428 (placed, macros aside)
   * - 14, attempt 1: the band from the 2.25:1 ratio, 318.9 um (``999f8f0``, antenna repair ``6e0ff9f``)
     - cepheus_me
     - sign-off, all checks
     - +0.217
     - 0
     - +0.074
     - 0 (8,915 gcell edges over the adjusted capacity)
     - 0 (router and deck)
     - 3513.8 x 1559.6
     - 763,402 (placed, macros aside)
   * - 14, attempt 1, the engine from the center-first RTL
     - me_engine
     - sign-off, all checks
     - +0.594
     - 0
     - +0.091
     - 0
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 410,360 (placed, SRAMs aside)
   * - 15, release 1.4: the field-open RTL, SRAM pin edges 0.46 um from the last track, the engine's
       load ECO and its held core (``f79e6f0``)
     - cepheus_me
     - sign-off, all checks
     - +0.346
     - 0
     - +0.076
     - 0 (11,594 gcell edges over the adjusted capacity)
     - 0 (router and deck)
     - 3513.8 x 1559.6
     - 765,960 (placed, macros aside)
   * - 15, release 1.4
     - me_engine
     - sign-off, all checks
     - +0.607
     - 0
     - +0.083
     - 0 (3,420 gcell edges over the adjusted capacity)
     - 0 (router and deck)
     - 853.4 x 1190.7
     - 410,789 (placed, SRAMs aside)

Records: ``sizing.rst`` (runs 1 and 2), ``top_area.rst`` (run 3), ``engine_area.rst`` and
``top_area_2.rst`` (the area work before run 4), ``first_route.rst`` (runs 4 and 5),
``mutant_base.rst`` (the function checks), ``mutants.rst`` (the survivors at both levels),
``netlist_checks.rst``, ``level_checks.rst`` and ``scan_capture.rst`` (the own scripts),
``bench_resets.rst`` (the resets run and the BIST assertions), ``corner_parasitics.rst``,
``constraints.rst``, ``grid_idle.rst`` and ``closure.rst`` (runs 6 and 7), ``release.rst`` (the
release runs), ``spares.rst`` (the spare cells and the metal-only ECO), ``eco_release12.rst``,
``eco_flat.rst``, ``eco_vectors.rst`` and ``drc_extra.rst`` (runs 10 to 12), ``band.rst`` (runs 13
and 14), ``field_open.rst`` (run 15). Sign-off lines are in ``signoff_excerpts.rst``.
