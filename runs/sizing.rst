Engine sizing from the first synthesis
======================================

The first synthesis of ``me_engine`` at its planned nine lanes gave 46,072 logic cells
(buffers, ties and macros aside), against the plan's 27,000. The sizing parameter ``LANES``
is chosen from the count, so the engine was synthesized at each allowed value with the same
script and constraints.

.. list-table::
   :header-rows: 1

   * - LANES
     - total cells
     - logic cells
     - registers
     - measured block time (cycles)
     - limit (cycles)
   * - 9
     - 48,680
     - 46,072
     - 6,226
     - 110
     - 112
   * - 6
     - 45,863
     - 43,298
     - 5,530
     - 177
     - none stated
   * - 3
     - 38,027
     - 36,227
     - 4,372
     - 242
     - 260

Block times come from the engine's unit testbench in the steady state of a block row. The lanes
cost about 2,000 cells each, while the six horizontal filters (two frames, three horizontal
phases) take about 1,600 each and the fill path about 4,800 whatever the lane count. Three lanes
come nearest to 27,000, so ``LANES`` is 3.

Placement of both levels at nine lanes (run 1) met timing but gave a 9.93 mm2 die, against the
7 mm2 outline: one engine alone was 1.74 mm2 at 62% starting utilization. At three lanes (run 2)
the die was 8.57 mm2, with the top's band about 640 um tall.

What follows:

- The workload now prints ``FIGURE block_cycles 243``. The specification allows 260 at three
  lanes, and the locked goal carries the nine-lane 112, so it stands in ``signoff/pending``.
- The die is still over 7 mm2. Both levels are over their planned cell counts, so the next
  work is area in the RTL (the horizontal filters and the fill path in the engine).

Lane count after the area work
------------------------------

The engine's RTL was reduced afterwards without any change of function (see the engine area
record). It was synthesized again at each lane count, with the same script and constraints, at
commit ``275a8cd`` (``make synth-me_engine``, with ``LANES`` set in a scratch copy of the RTL for
six and nine).

.. list-table::
   :header-rows: 1

   * - LANES
     - total cells
     - logic cells
     - registers
   * - 3
     - 21,036
     - 20,347
     - 3,049
   * - 6
     - 33,654
     - 32,616
     - 4,023
   * - 9
     - 45,024
     - 42,966
     - 5,059

By logic cells, six lanes now come nearer to 27,000 (5,616 over) than three (6,653 under). Three
lanes were kept on an estimate that six lanes would make each engine about 0.97 by 1.36 mm and
put the die at about 7.6 mm2, over the 7 mm2 outline. The plan's bound for the engine (about
0.98 by 1.37 mm) disagreed with that estimate. The next section replaces both. The sizing rule
of the first synthesis stands as recorded above.

Outline at each lane count
--------------------------

``scripts/sizing.tcl`` now does the sizing in one place. It takes the synthesized netlist of the
engine at each lane count and of the top, counts every flop as its scan flop and leaves the
macros out, as the floorplans do, and applies both floorplans' rules: the engine's core at 62%
of the cells plus the window SRAMs and their 5 um halos, at 1:1.4, with its margins, then the
top's four engines, channels and edges across and the band below. It reads the plain settings
(utilization, aspect, halos, channels, edges, band density, site and row) from the two floorplan
scripts. At the built lane count the rule must give the routed outline of both levels, or the run
fails. The six- and nine-lane netlists come from a copy of the RTL in the build folder with the
lane count changed, synthesized with the same script and constraints.

The run is commit ``6a99795``, ``make sizing NUM_THREADS=2``, which also built both levels to
the routed layout. From its report::

  lanes cells   area (um2)  engine (um)         room  band (um) die (um)            die (mm2) aspect 7 mm2   basis
  3     21075   368770      853.44 x 1190.70    yes   415.4     3513.76 x 1654.06   5.812     2.12   within  layout
  6     33644   544178      965.28 x 1345.68    yes   368.0     3961.12 x 1763.68   6.986     2.25   within  estimate
  9     45109   715104      1063.20 x 1481.76   yes   334.6     4352.80 x 1865.74   8.121     2.33   over    estimate
  largest engine within 7 mm2: 547800 um2 of cells, engine 967.20 x 1349.46 um, die 3968.80 x 1763.68 um, 7.000 mm2
  me_engine  rule 853.44 x 1190.70 um, routed 853.44 x 1190.70 um: PASS
  cepheus_me rule 3513.76 x 1654.06 um, routed 3513.76 x 1654.06 um: PASS

The three-lane row is the routed layout. The six- and nine-lane rows are estimates from the rule,
since no layout was built at those counts.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - sizing run
   * - six-lane engine
     - about 0.97 by 1.36 mm
     - 965.28 by 1345.68 um (estimate)
   * - six-lane die
     - about 7.6 mm2, over 7
     - 6.986 mm2, within 7 (estimate)
   * - largest engine within 7 mm2
     - about 0.98 by 1.37 mm
     - 967.20 by 1349.46 um, 547,800 um2 of cells (estimate)
   * - three-lane die
     - 5.81 mm2 (routed)
     - 5.812 mm2 (routed, rule agrees)

The engine outline of the earlier estimate was close, and the die figure was not. The band gets
shorter as the die gets wider, and the rule gives a six-lane band of 368 um. Six lanes therefore
fit the outline, by 0.2% and about 3,600 um2 of engine cells. They would still break the locked
die-area goals of 1,020,000 um2 for the engine and 5,830,000 um2 for the die, which three lanes
meet. Nine lanes do not fit 7 mm2.

The same run counts the standard cells of the routed layouts, which the plan quotes against the
specification's 133,000 placed cells::

  level                          all      fill   tap  antenna  without fill
  me_engine                    49547     24416     0        7         25131
  cepheus_me                   83523     46978     0     1376         36545
  chip, 4 engines and top     281711    144642     0     1404        137069

Checks and what was not checked:

- ``make sizing-fault`` gives the built count the six-lane netlist. The report then reads
  ``me_engine rule 965.28 x 1345.68 um, routed 853.44 x 1190.70 um: FAIL`` and ends with
  ``SIZING FAIL``, and the target prints ``FAULT FOUND sizing``. A copy of the routed top DEF cut
  to its first 3 MB also failed (``36869 of 83531 components read``).
- The top's layout in this run left 747 router violations, all on the supply nets (624 cut
  spacing on TopVia2, 60 spacing violations on TopMetal1 and 63 shorts against the engines). The outline and the cell counts are
  read from it as it stands. The layouts were built with two threads, so their cell counts can
  differ a little from a run at the default four.
- No six- or nine-lane layout was placed or routed. Their timing rests on the synthesis estimate
  alone, which met the clock by 0.007 ns at six lanes and 0.13 ns at nine.
- The rule takes the top's cells as they are at three lanes. The top has no lane parameter, and
  the port lists of the three engine netlists are identical, so the top's netlist does not change
  with the lane count.
