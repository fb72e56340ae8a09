Band of the top
===============

The die width is four engines, three channels and two edges (3513.76 um), so the outline's ratio is
set by the height of the top's band below the engines. Up to release 1.2 the band was sized for the
top's cells at 50% of its free rows, 415.4 um, which gave 2.12:1. The specification asks for about
2.3:1, and the die-area goal of 5,490,000 um2 allows 1562.4 um of height, 2.25:1.

The band was measured first on the design with release 1.2's function built from RTL, at the
old outline (build of ``5731da6``, ``make all NUM_THREADS=4`` then ``make band-report``). Then one
attempt was made, which met the goal.

Where the top's area goes
-------------------------

``make band-report`` reads the DEF of each stage and sorts every cell by the name that the flow
gives it. A cell of the RTL counts toward the unit of the nearest register or macro that it drives.

.. list-table:: Top cell area by stage, 415.4 um band, um2 (cells)
   :header-rows: 1

   * - kind
     - floorplan
     - placement
     - clock tree and hold
     - routing and antennas
   * - RTL registers and logic
     - 608,119 (21,774)
     - 599,201
     - 599,371
     - 599,618
   * - fanout, slew and setup buffers
     - 0
     - 80,104 (9,764)
     - 81,884
     - 84,118 (9,998)
   * - clock tree
     - 0
     - 0
     - 52,999 (2,750)
     - 52,999 (2,750)
   * - hold buffers
     - 0
     - 89 (6)
     - 9,954 (726)
     - 17,362 (1,628)
   * - port and scan buffers
     - 0
     - 2,608 (341)
     - 2,896
     - 2,800 (317)
   * - antenna diodes
     - 0
     - 0
     - 0
     - 7,495 (1,377)
   * - spares and their ties
     - 0
     - 6,662 (528)
     - 6,662
     - 6,662 (528)
   * - ties at SRAM pins
     - 15
     - 2,373 (327)
     - 2,373
     - 2,373 (327)
   * - all but fill
     - 608,134
     - 691,040
     - 756,138
     - 773,428
   * - share of the free rows
     - 51.0%
     - 58.0%
     - 63.4%
     - 64.9%

The timing ECO and the final stage add nothing here. The floorplan column is synthesis with every
flop counted as its scan flop.

.. list-table:: RTL area by unit at the floorplan, um2
   :header-rows: 1

   * - unit
     - registers
     - logic
   * - ``u_upsampler`` (3,470 registers, 3,120 of them the coarse row store)
     - 212,455
     - 36,021
   * - ``u_stream_split`` (2,665 registers, 2,048 of them the engines' pixel stages and 518 the pin stage)
     - 168,913
     - 29,339
   * - ``g_queue`` (the four candidate queues)
     - 35,372
     - 19,323
   * - ``u_output_merge``
     - 19,049
     - 14,165
   * - ``u_cfg_decoder``
     - 19,684
     - 5,665
   * - ``u_line_buffers``
     - 11,431
     - 15,749
   * - ``u_mbist``
     - 9,716
     - 2,640
   * - ``u_tap``, synchronizers, root gates, SRAM and engine pins
     - 3,766
     - 4,831

Registers are 79% of the top's cells. The flow's growth of 165,294 um2 (27%) is mostly buffering
that the kit's fanout limit of 8 asks for (about 84,000 um2) and the clock tree (53,000 um2), which
the same limit binds. Neither depends on the band's height.

The buffers at placement come from the timing-driven placer's two repair passes (``GPL-0107``:
77,277 and 3,108 um2). With those passes reverted (``-keep_resize_below_overflow 0``, trial at the
same outline) the placement's own ``repair_design`` inserted 6,399 buffers in 2,778 nets instead,
and the placed area came out at 691,591 against 691,040 um2. The lever gives nothing, so the flow
keeps the placer's default.

Clock latencies and hold buffers
--------------------------------

.. list-table:: Register clock latency at slow, ``func``, mean of the early and late rising arrival (7,385 registers)
   :header-rows: 1

   * - ns
     - 415.4 um band
     - 318.9 um band (attempt 1)
   * - 2.2 to 2.3
     - 812
     - 354
   * - 2.3 to 2.4
     - 4,344
     - 5,268
   * - 2.4 to 2.5
     - 1,494
     - 1,685
   * - 2.5 to 2.6
     - 735
     - 69
   * - 2.6 to 2.7
     - 0
     - 9

The plan gave the top's latencies as 1.3 to 3.0 ns. Measured on the routed layout they lie within
0.4 ns of each other, since the tree builder balances every register to the engines' insertion.

Every hold buffer's worst hold path was found in each of the eight scenes. The scene with the least
slack is taken as the one that asked for it.

.. list-table:: Hold buffers and port buffers sized to delay cells
   :header-rows: 1

   * - 
     - 415.4 um band
     - 318.9 um band
   * - count
     - 1,668
     - 1,712
   * - asked for by ``shift`` at fast
     - 1,079
     - 720
   * - by ``func`` at fast
     - 559
     - 928
   * - by ``mbist`` and ``capture`` at fast
     - 30
     - 64
   * - on paths from an input port
     - 1,086 (``pix_data`` 892)
     - 723 (``pix_data`` 520)
   * - between registers within 0.5 ns of latency
     - 451
     - 826
   * - between registers more than 0.5 ns apart
     - 0
     - 0

No hold buffer sits between registers whose latencies differ by more than 0.5 ns, so a new clock
structure would not remove them, and the engine's insertion was left at 1.5 ns.

Most of them serve the pin stage of the stream splitter. Each bit of ``pix_data`` (256 bits) feeds
``entry0`` and ``entry1`` of ``u_stream_split.u_pins``. The port budgets count from a reference
register near the mean clock arrival, and the pin stage's registers sit behind their own clock
gates. Their clock arrives 0.19 ns after the reference's at fast in ``func`` and 0.34 ns in
``shift``, the tree's 5% OCV counted. With the flow's 0.1 ns hold margin each bit needed about 0.4 ns at fast, for example::

    clock network delay (propagated)  1.174   input external delay 0.000   (shift_fast, reference)
    hold16349/X  (sg13g2_dlygate4sd2_1)  0.133
    input33/X    (sg13g2_dlygate4sd3_1)  0.277
    clock network delay (propagated)  1.513   at u_stream_split.u_pins.entry0[106]/CLK
    slack (MET)  0.192

The 60% band's miss at sign-off
-------------------------------

The band sized at 60% (357.0 um) routed clean and met the flow's timing, but
missed setup at sign-off by 0.080 ns from ``pix_valid`` to ``u_stream_split.u_pins.u_gate_entry1``
(run record Closure). Its build is gone, so the path was read on attempt 1's layout, where it has
the same cells. ``pix_valid`` runs through the port buffer and four gates of the pin stage into the
enable of the clock gate of ``entry0`` and ``entry1``::

    clock network delay (propagated)  3.373   input external delay 2.600
    hold14982/X (sg13g2_buf_2)   0.209
    input285/X  (sg13g2_buf_4)   0.258
    _15474_ .. _15478_, rebuffer13888  1.311
    clock network delay (propagated)  2.265   at u_gate_entry0.u_cell/CLK
    library setup time -0.164
    slack (MET)  0.451   (flow, func_slow; sign-off +0.566)

Two things make the path tight. The gate is checked against its own clock, which arrives 1.1 ns
ahead of the reference register because the gate stands above its 259 registers' subtree, so the
path has 2.4 ns where a register would have 3.5 ns. And the same ``pix_valid`` trunk feeds the pin
stage's ``count``, ``write_ptr`` and ``ready_q``, which are clocked later than the reference and need
hold delay, so hold repair puts it on the shared trunk ahead of the split. On attempt 1 that is one
``buf_2`` (0.21 ns). On the 60% band the record names delay cells of 0.7 to 0.87 ns each on such
paths, which is the 0.08 ns miss. The route stage repaired on global-route estimates, about 0.2 ns
faster than the extraction, so the flow's own timing still met.

The path keeps +0.45 ns on attempt 1, less than one ``dlygate4sd3_1`` at slow. Which cell hold repair
takes there is not held by the flow, so a later layout could lose the path again. This is listed as
a weakness. Keeping the hold delay off the trunk (on the branches to the later registers) would cure
it, and was not needed for attempt 1.

Attempts
--------

The growth above does not scale with the band, and the 60% band had routed clean at 10,426
over-capacity gcell edges, so the first attempt takes the goal's ratio directly. The floorplan now
sets the die height from the aspect ratio, and the band is what remains below the engines.

.. list-table:: Attempt 1, against the 415.4 um band
   :header-rows: 1

   * - figure
     - 415.4 um band
     - attempt 1
   * - band height
     - 415.4 um
     - 318.9 um
   * - die, ratio
     - 3513.76 by 1654.06 um, 2.12:1
     - 3513.76 by 1559.56 um, 2.25:1
   * - die area
     - 5,811,970 um2
     - 5,479,908 um2 (goal 5,490,000)
   * - row use at floorplan, placement, routed
     - 51.0%, 58.0%, 64.9%
     - 70.4%, 79.8%, 88.4%
   * - global route, gcell edges over the adjusted capacity
     - 2,591 (all with free tracks)
     - 8,915 (all with free tracks)
   * - router violations
     - 0
     - 0
   * - setup and hold at placement, flow (ideal clocks)
     - -0.436 / -1.020 ns
     - -0.274 / -1.024 ns
   * - setup and hold routed, flow on global-route estimates
     - +0.439 / +0.100 ns
     - +0.318 / +0.099 ns
   * - setup and hold final, flow on its extraction
     - +0.255 / +0.033 ns
     - +0.091 / +0.029 ns
   * - setup and hold, sign-off (``--only slack,electrical``)
     - not run on this build (release 1.2: +0.180 / +0.045 ns)
     - +0.217 / +0.074 ns, electrical 37 of 37
   * - hold buffers
     - 1,628, 17,362 um2
     - 1,591, 16,262 um2
   * - clock tree
     - 2,750 cells, 52,999 um2
     - 2,408 cells, 41,357 um2

The first whole sign-off of attempt 1 failed one antenna item: ``net2952`` into
``u_engine0/fill_data[29]``, ratio 292.7 on Metal3 against 200. The route stage's diode for that pin
had been legalized 50 um away in the crowded band and joined the pin only over Metal4 and Metal5.
The router's own check passed, since the engine's abstract carries no gate area. The timing ECO now
gives every engine input pin the gate area behind it, read from the engine's final DEF, before its
antenna repair. That found 12 such nets and routed them again on other layers, with no cell added,
and the sign-off's antenna check passed with setup and hold unchanged (``6e0ff9f``).

Two other cures were tried on the same layout and left out. Diodes seated under their pins before
legalization moved 1,268 cells and cost the configuration decoder's ``tvec_data`` paths their slack
(flow -0.115 ns, sign-off +0.086 ns). Gate areas given at the route stage made its repair reroute
13 nets, left two nets unrepaired and the flow at -0.009 ns. Hold repair with 0.25 ns of setup in
hand was tried with the seated diodes and still left the flow at -0.017 ns, so it was left out too.

Attempt 1 met the goal with timing closed, so no second attempt was made, and 2.3:1 (a 287 um band,
about 80% of the free rows at the floorplan) was not tried. The signal pins kept their positions.
The two north supply taps of each rail moved with the north edge. What limits the band now is the
row use: 88.4% when routed.
