Runs
====

Every run below is a placement at the slow corner (1.08 V, 125 C) with ideal clocks, scan flops
and clock gates in, 5% derates and 0.2 ns setup uncertainty, as the flow's placement report gives
it. No level has been routed yet, so overflow and router DRC counts do not exist.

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

Records: ``sizing.rst`` (runs 1 and 2), ``top_area.rst`` (run 3), ``mutant_base.rst`` (the
function checks). Sign-off lines are in ``signoff_excerpts.rst``.
