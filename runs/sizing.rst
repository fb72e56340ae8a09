Engine sizing from the first synthesis
======================================

The first synthesis of ``me_engine`` at its planned nine lanes gave 46,072 logic cells
(buffers, ties and macros aside), against the plan's 27,000. The sizing parameter ``LANES``
is chosen from the count, so we synthesized the engine at each allowed value with the same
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
record). We synthesized it again at each lane count, with the same script and constraints, at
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

By logic cells, six lanes now come nearer to 27,000 (5,616 over) than three (6,653 under). We
keep three lanes, because the engine's floorplan grows with its cells at 62% starting utilization
and six lanes would make each engine about 0.97 by 1.36 mm, which puts the die at about 7.6 mm2
with the present band, over the 7 mm2 outline (an estimate from the floorplan's sizing rule, not a
layout). At three lanes the routed die is 6.40 mm2. The sizing rule of the first synthesis stands
as recorded above.
