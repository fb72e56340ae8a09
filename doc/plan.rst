Cepheus-ME plan
===============

Cepheus-ME refines the block motion vectors of each 1080p field for the 60 to 120 Hz
frame-rate converter. Four identical engines (``me_engine``, placed as ``u_engine0`` to
``u_engine3``) each refine the 8x8 blocks of one quarter-width stripe in raster order. The
top (``cepheus_me``) splits the pixel stream, upsamples the coarse field, keeps the vector
line buffers, merges the four stripes back into raster order and decodes configuration.
The kit is IHP SG13G2 with one supply, and the core clock is 155 MHz at the slow corner
(1.08 V, 125 C). What is seen at the ports and registers is set by the Cepheus-ME interface
specification. These notes add the schedule, the window store, the floorplan, the clocks and
the power grid, and derive their sizes.

The four engines are one layout, so nothing tells them apart except their ports and
configuration. The stripe index arrives with the field start.

Design
------

An engine contains these units, in data-flow order:

- window fill, which writes each 256-bit fill group in one cycle, assembles the edge words
  and reloads the window at each block row start
- window store, four 256x64 SRAMs, two banks for each frame
- candidate generation, which adds zero, left and the random update to the five external
  candidates, clamps them and forms each one's fetch descriptor
- fetch sequencer, which reads one window line of both frames per cycle
- one patch aligner per frame, with the read data captured at the SRAM pins
- ``LANES`` evaluation lanes (bilinear interpolation of both frames, absolute difference,
  eight-input sum, accumulation over eight lines)
- decision, which adds the penalty, keeps the first minimum and feeds the chosen vector
  back to candidate generation as the next block's left candidate
- control, configuration registers, the BIST controller of the four SRAMs and the root
  clock gate

The top contains the stream splitter (an input register at the pins, then one beat register
per engine beside the engine's fill register), the coarse-field upsampler,
the vector line buffers (the above-row SRAM and two previous-field-row SRAMs, with a
candidate queue per engine), the output merge with its reorder buffer SRAM, the
configuration decoder and the test logic (TAP, BIST controller of the top's four SRAMs,
test clock mux, reset synchronizer). The top's four SRAMs are 256x32.

Every SRAM is the kit's single-port macro with a BIST port, behind a wrapper, with
``A_DLY`` tied high and ``A_BIST_CLK`` on the same clock as ``A_CLK``. SRAM contents are
never reset.

Block schedule
--------------

Each window SRAM does one access a cycle. A read cycle fetches one line of both frames and
uses all four SRAMs, so fill writes and reads take turns. A fill group writes one word into
each of the four SRAMs, so each group costs one read cycle. The only free cycles in a block
are the two bubble cycles of the decision loop (below). A fill write takes the first of them.
The second stays empty, because the fill unit holds one group and raises ``fill_ready`` only in
the cycle after that group is written.

A candidate with an integer y needs 10 lines and one with a fractional y needs 9. The zero
candidate is always integer.

.. list-table:: Worst case per block at 9 lanes, steady state within a block row
   :header-rows: 1

   * - step
     - cycles
   * - eight candidates of 10 lines
     - 80
   * - loop bubble after the zero candidate
     - 2
   * - fill writes (20 data and 10 edge cycles)
     - 30
   * - fill write that lands in the bubble
     - -1
   * - total, against the specification's 112
     - 111

When the seven candidates after zero all have a fractional y, a block takes
10 + 2 + 7 x 9 + 29 = 104 cycles. That is the shortest steady-state block at 9 lanes, so
a typical block takes between 104 and 111 cycles, near the low end when most vectors are
fractional in y.

With fewer lanes the neighborhood takes ceil(9 / ``LANES``) passes of whole neighborhood
rows. One row of three positions needs at most 9 lines and two adjacent rows also need at
most 9, because two positions a quarter pel apart share all but one tap line. A candidate
then takes longer than the 13-cycle loop, so no bubble remains and every fill write costs a
cycle.

.. list-table:: Worst case per block by lane count
   :header-rows: 1

   * - ``LANES``
     - passes
     - reads per candidate
     - block, worst case
     - specification bound
   * - 9
     - 1
     - 10
     - 111
     - 112
   * - 6
     - 2
     - 9 + 9
     - 8 x 18 + 30 = 174
     - none stated
   * - 3
     - 3
     - 9 + 9 + 9
     - 8 x 27 + 30 = 246
     - 260

Load at 1080p60
~~~~~~~~~~~~~~~

A field time of 1/60 s is 2,583,333 cycles of ``clk``. Each engine refines 60 x 135 = 8,100
blocks per pass. A block row start reloads the window. Block 0 needs its nine live columns,
180 beats an engine and 720 stream cycles when the four engines reload together. The plan counts
the whole window of ten columns, about 800 cycles, which is 108,000 cycles per pass over
135 rows.

.. list-table:: Share of the field time
   :header-rows: 1

   * - case
     - cycles
     - share
   * - two passes at 112 cycles a block
     - 1,814,400
     - 70.2%
   * - two passes at 111 cycles a block
     - 1,798,200
     - 69.6%
   * - two passes at 111 cycles with row-start reloads
     - 2,014,200
     - 78.0%
   * - one pass at 246 cycles (3 lanes) with reloads
     - 2,100,600
     - 81.3%
   * - one pass at 174 cycles (6 lanes) with reloads
     - 1,517,400
     - 58.7%

Per block step each engine needs one new column of 40 lines of both frames, which is 20
beats. Four engines take 80 beats in 111 cycles, so the pixel stream is loaded to 72%. The
stream keeps up only with the beats in strict rotation (the specification's port rule), as
the splitter holds just one beat per engine beside its fill register.

Decision loop
~~~~~~~~~~~~~

The left candidate of block n + 1 is block n's decision, and its first line address must
reach the SRAM 13 cycles after block n's last patch line was addressed. No stage can be
added to this loop, and the first synthesis and placement time it before anything else.
Block n + 1's zero candidate needs no decision, so it is read in cycles 1 to 10 of the loop.

.. list-table:: Loop stages (clock edges after block n's last read address)
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - last patch line address at the SRAM
   * - 1
     - read data captured at the SRAM pins
   * - 2
     - align (16 to 10 pixel select with the edge pixels)
   * - 3
     - horizontal interpolation
   * - 4
     - vertical interpolation
   * - 5
     - absolute difference
   * - 6, 7
     - eight-input sum
   * - 8
     - accumulate over the block's lines
   * - 9, 10
     - penalty and position compare
   * - 11
     - candidate compare
   * - 12
     - left fetch descriptor
   * - 13
     - left candidate's first address at the SRAM

Edges 11 and 12 are the bubble. The left candidate's first read is never delayed by a fill
write.

Tie order in the decision
~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate's center position is taken first and its other eight follow in raster order
(interface specification, Cost). Releases up to 1.1 took the nine positions in raster order
alone. Within a candidate the decision makes two comparisons, and each takes the later operand on
a tie only where that operand is the center:

- The row minimum of a pass compares lane step 1 (``dx`` = 0) with step 0 by "less or equal" in
  the neighborhood's middle row, and keeps "less than" for step 2 and every other row.
- The running minimum over a candidate's passes takes a row on a tie only where that row is the
  middle one and its minimum is step 1.

Where the middle row lies depends on the lane count. At 3 lanes each pass holds one row and pass 1
is the middle one. The passes count 0 to 2, so the RTL tests its odd bit (``pass_index[0]``, then
``rows_pass[0]``), and step 1 is the odd bit of ``row_step_q``. At 6 lanes pass 0 holds rows
``dy`` = -1 and 0, so the middle row is row 1 of pass 0, and pass 1 holds ``dy`` = 1 alone. At 9
lanes the one pass holds all three rows and row 1 is the middle one. The type order across
candidates and its strict compare stay as they are.

Release 1.2 made the change as a metal-only fix of release 1.1's engine, with eight spare gates at
bit 0 of both comparisons (run record Release 1.2 ECO). From release 1.3 the rule is in the RTL and
synthesis builds it.

Window store
------------

Each frame's window holds 10 column slots of 8 pixels by 40 lines (``8 by - 16`` to
``8 by + 23``). For block column ``bx`` nine slots are live (columns ``bx - 4`` to
``bx + 4``) and the tenth is being filled with column ``bx + 5``. Columns go round the ten
slots in order. Ten is even, so adjacent columns always sit in slots of opposite parity,
also across the wrap.

The layout follows the tile-based encoding of Low Power Memory Mapping of Behavioral
Arrays (section 4.1, Encoding Schemes). Each slot is a tile stored in consecutive words,
and the tiles are spread over two banks by slot and line parity. On every line the even and
odd columns lie in different banks, and the assignment swaps from one line to the next, so
every column's fill spreads evenly over both banks.

.. list-table:: Word placement in the SRAMs of one frame
   :header-rows: 1

   * - word
     - bank
     - address
     - contents
   * - data, slot ``s``, line ``l``
     - ``(s + l) mod 2``
     - ``20 s + (l >> 1)``
     - the column's 8 pixels of line ``l``
   * - edge, slot ``s``, parity ``p``, ``k`` = 0 to 4
     - ``(s + p + 1) mod 2``
     - ``200 + 5 s + k``
     - lines ``8k + p + 2j`` for j = 0 to 3, with byte ``2j`` the last pixel of the
       column before and byte ``2j + 1`` the first pixel of the column after

.. list-table:: Capacity of one bank
   :header-rows: 1

   * - words
     - count
   * - data, 10 slots x 20
     - 200
   * - edge, 10 slots x 5
     - 50
   * - used of 256
     - 250

The edge words of a line lie in the bank opposite its data word, so a line that needs its
middle word and both edge pixels reads them in the same cycle.

While column ``c`` is filled, its first pixels go into the odd bytes of slot ``c - 1``'s
edge words and its last pixels into the even bytes of slot ``c + 1``'s, with the SRAM bit
mask. Per frame that is 10 edge words in each bank, so each SRAM takes 20 data and 10 edge
writes per block, 30 in all. Slot ``c - 1`` holds the newest live column and slot ``c + 1``
the oldest. Neither one's edge words are read in that block, because a straddle needs a
live column on each side of its middle word (see the footprint below).

Fetch footprint and clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is evaluated at the nine positions ``center + (dx, dy)``, a quarter pel apart,
with bilinear taps. For an integer component the two outer positions each need one pixel
beyond the block's eight, one on each side, which gives 10 pixels or 10 lines. For a
fractional component the three positions share a single extra tap, which gives 9.

A 9-pixel line always lies in two adjacent column words, which are in different banks. A
10-pixel line lies in two words too unless it starts at the last pixel of a column. It then
needs the last pixel of one column, all of the next and the first of the one after, and it
is read as the middle word plus that slot's edge word. The zero vector always straddles in
this way.

The engine clamps each center to x within [-123, 123] and y within [-59, 59] quarter pels.
The outermost positions are then 124 quarter pels (31 pixels) and 60 quarter pels (15
lines) from the block. With the block at ``(x0, y0)``, a position at 124 samples the
previous frame at ``x0 - 31`` with no fraction, and one at 123 samples ``x0 - 31`` and
``x0 - 30``. The next frame is the mirror image, ending at ``x0 + 7 + 31``.

.. list-table:: Reach of the clamped candidates
   :header-rows: 1

   * - 
     - horizontal
     - vertical
   * - center clamp (quarter pels)
     - 123
     - 59
   * - outermost position
     - 124, 31 pixels
     - 60, 15 lines
   * - taps reached
     - ``x0 - 31`` to ``x0 + 38``
     - ``y0 - 15`` to ``y0 + 22``
   * - window
     - ``x0 - 32`` to ``x0 + 39`` (nine live columns)
     - ``y0 - 16`` to ``y0 + 23`` (40 lines)
   * - spare on each side
     - 1 pixel
     - 1 line

Every tap therefore lies in the live columns and window lines. A straddling line needs a
live column on each side of its middle word, so its edge word has been completed by the
fill of both neighbors. The upsampler stores each coarse vector clamped to x within
[-62, 62] and y within [-30, 30] and sends twice the stored value. After the engine's clamp
this equals doubling with saturation, so a large coarse vector never wraps, and each stored
entry takes 13 bits instead of 24.

Floorplan
---------

The engines stand in a row along the north, and the top's logic and SRAMs fill a band along
the south. All interfaces are on the south edge, toward the memory controller and the
interpolator. The figures below are a first cut from the cell estimates. They are recomputed
from the first synthesis, and the measured column comes from the runs.

.. list-table:: Area, first cut
   :header-rows: 1

   * - item
     - first cut
     - measured
   * - engine cells
     - 27,000 at about 18 um2, 0.486 mm2, taken as 0.50
     - 21,079 at three lanes, 0.324 mm2 after synthesis (35,820 at the first)
   * - engine rows at 62% starting utilization
     - 0.81 mm2
     - 0.59 mm2 (62% at the floorplan)
   * - window SRAMs, 4 x 784.48 x 118.78 um
     - 0.373 mm2
     - 
   * - SRAM halos, 5 um
     - 0.034 mm2
     - 
   * - engine core, rows plus macros and halos, at 1:1.4
     - 1.21 mm2, 0.93 by 1.30 mm
     - 1.00 mm2, 0.85 by 1.18 mm
   * - top cells
     - 25,000, 0.45 mm2
     - 21,754, 0.698 mm2 after synthesis, with 7,451 registers
   * - top SRAMs, 4 x 416.64 x 118.78 um
     - 0.198 mm2
     - 
   * - top band height
     - 0.30 mm
     - 0.32 mm (0.42 mm up to release 1.2)
   * - die, with 25 um channels and 20 um edges
     - 3.835 by 1.665 mm, 6.39 mm2 against 7
     - 3.514 by 1.560 mm, 5.48 mm2

The engine floorplan computed its core in the same way from the synthesized cell area up to
release 1.3. The top's outline, pins and supply taps are built on the engine's outline of that
sizing (853.44 by 1190.70 um), so from release 1.4 the engine's core is held at 845.76 by
1183.14 um, and the floorplan stops where the cells would take more than 64% of its free rows. The
field-open RTL of release 1.4 takes 62.3% of the core outside the macros and their halos
(370,096 um2), and 61.7% of the free rows. The measured column is the first routed pass (see the run
records). The first synthesis was over both planned cell counts and gave an 8.08 mm2 die. The
engine's vertical-first interpolation and the top's two-row coarse store then brought both
levels well under. The routed die was 5.81 mm2 up to release 1.2 and is 5.48 mm2 at 2.25:1. By the same rules the die stays within
7 mm2 for an engine of up to 0.967 by 1.349 mm, which 547,800 um2 of engine cells give (see
Sizing below, which also gives the run).

Outline and band height
~~~~~~~~~~~~~~~~~~~~~~~

The specification asks for an outline of about 2.3:1. The die width is four engines, three
channels and two edges (3513.76 um), and the die height is one engine, the band and the edges. So
the engines' 1:1.4 fix the width, and the ratio is set by the band alone. The floorplan sets the
die height from the ratio and gives the band what is left below the engines:

    h_core = floor((W_die / r - 2 e) / h_row) h_row
    h_band = h_core - h_engine - halo

.. list-table:: Band at 2.25:1
   :header-rows: 1

   * - figure
     - value
   * - W_die, four 853.44 um engines, three 20 um channels, two 20 um edges
     - 3513.76 um
   * - r, the ratio
     - 2.25
   * - h_core, whole 3.78 um rows
     - 1519.56 um
   * - h_band, under the 1190.70 um engine and its 10 um halo
     - 318.9 um
   * - die
     - 3513.76 by 1559.56 um, 5,479,908 um2 (goal 5,490,000)
   * - the top's cells with scan flops, over the band's free rows
     - 609,092 um2, 70.4% at the floorplan

The floorplan takes 2.25:1 and not 2.3:1, since 2.25 is the goal's bound and 2.3 would need a
287 um band with the cells at about 80% of its rows before any buffer.

Up to release 1.2 the band was sized for the cells at 50% of its free rows (415.4 um, 2.12:1). The
flow then grew the top by 27%, and measurement (run record Band of the top) showed where: buffers
for the kit's fanout limit of 8 (84,000 um2), the clock tree (53,000 um2), hold buffers (17,000
um2), diodes, spares and ties. None of these grows as the band shrinks. The band's rows at 2.25:1
are 70.4% full at the floorplan, 79.8% after placement and 88.4% when routed, fill aside, and the
layout routes with no violation from 8,915 gcell edges over the adjusted capacity, all with free
tracks.

The port paths into the stream splitter's pin stage are the band's tightest. Their clock gate
stands 1.1 ns ahead of the registers that the port budgets count from, and hold delay for the
stage's later registers goes onto the shared ``pix_valid`` trunk. A band sized at 60% once missed
setup there by 0.08 ns at sign-off, when delay cells landed on that trunk. At 2.25:1 the path keeps
+0.45 ns on the flow's extraction.

Placed cells
~~~~~~~~~~~~

The specification gives about 133,000 cells as placed. The count below takes the standard cells in the
routed layouts at 2.25:1 (``make sizing NUM_THREADS=2`` on the build of ``999f8f0``), four times
the engine's plus the top's own. Fill is the kit's fill cells. The kit has no tap cells, so none
are placed. The 20 SRAMs are not counted.

.. list-table:: Standard cells in the routed layouts
   :header-rows: 1

   * - level
     - all
     - fill
     - without fill
     - antenna diodes, counted in both
   * - ``me_engine``, each
     - 49,496
     - 23,953
     - 25,543
     - 13
   * - ``cepheus_me``, own cells
     - 50,910
     - 14,356
     - 36,554
     - 1,377
   * - chip, four engines and the top
     - 248,894
     - 110,168
     - 138,726
     - 1,429

Without fill the chip has 138,726 cells, 4.3% above the specification's figure.

Engine
~~~~~~

The window SRAMs stand upright in the north part (W and E orientations, 118.78 by
784.48 um). The previous-frame pair is against the west edge and the next-frame pair
against the east edge. The two macros of a pair face each other across a channel of about
90 um, which holds that frame's capture registers, aligner, write registers and the hold
delay of the SRAM inputs (about 35,900 um2 of cells in 70,600 um2). The channels open south,
so fill data and read addresses reach them without crossing a macro. Each macro's pin edge lies
0.46 um from the last Metal2 track outside it. The Metal2 pins are 0.25 um apart, and a wire on a
track nearer the edge cannot keep its spacing to them.

The lanes fill the central column between the pairs (about 275 um wide) and the band south
of the macros, in three groups by horizontal phase. The aligned pixels reach the central
lanes over the inner macros on Metal5. Candidate generation, the fetch sequencer, decision,
fill and the port registers lie along the south edge. The engine has 359 signal pins on its
930 um south edge, about 2.6 um apart, each registered next to its pin.

Top
~~~

The engines sit along the north with their pins facing the band. The four 256x32 SRAMs
stand against the south edge in two side-by-side pairs at its west and east ends, in FS
orientation with their pins facing north into the band, so no signal to an engine crosses
a macro. The west pair holds the two previous-field rows and the east pair the above row
and the reorder buffer.

The port pins take the 2.13 mm of south edge between the pairs, 421 signals at about 5 um.
The pixel pins are in the middle under the splitter, with ``clk`` and ``rst_n`` at the
center. The temporal and coarse vector pins are next to the west pair and the refined
vector and test pins next to the east pair. The flow's pin order file holds the exact
order. Each engine's fill registers, candidate queue and result register lie in the band
under it. The floorplan sets 20 um channels between the engines, under the specification's
limit of 25 um.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small logic fix can be made in the metal layers alone.
The spares come in bundles, each about what one such fix needs, and the bundles sit among the
cells of the units where a fix is most likely. The units are found by their cells' names, and
each unit's bundles are spread over it, one at the centroid of each equal slice of its cells
along the longer side of their bounding box.

.. list-table:: One spare bundle
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``sg13g2_inv_1``
     - 2
     - tied low
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - tied low
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - tied low
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - tied low
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - tied low
   * - ``sg13g2_dfrbp_1``
     - 1
     - clock, data and reset tied low, so it is held in reset
   * - ``sg13g2_dfrbpq_1``
     - 1
     - clock and data tied low, reset tied high
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - 
   * - spares, ties aside
     - 16
     - 

The kit has no flop without a reset pin, so the ``dfrbpq_1`` with its reset tied high is the
bundle's flop without reset. The gates are the kit's single-drive cells, which suit a fix inside
a unit, and the ``buf_4`` serves a new net that runs further than its unit. The logic spares share
four ``tielo`` cells, since the kit's fanout limit of 8 binds tie nets too. A bundle takes 73.44 um
of row, 277.6 um2.

.. list-table:: Spare bundles by region
   :header-rows: 1

   * - level
     - region
     - unit
     - bundles
     - spares
   * - ``me_engine``
     - ``decision``
     - decision (``u_decision``)
     - 7
     - 112
   * - 
     - ``cand``
     - candidate generation with its fetch descriptor (``u_cand``)
     - 6
     - 96
   * - 
     - ``fetch``
     - fetch sequencer (``u_fetch``)
     - 5
     - 80
   * - ``cepheus_me``
     - ``split``
     - stream splitter (``u_stream_split``)
     - 7
     - 112
   * - 
     - ``merge``
     - output merge (``u_output_merge``)
     - 7
     - 112
   * - 
     - ``cfg``
     - configuration decoder (``u_cfg_decoder``)
     - 6
     - 96
   * - 
     - ``tap``
     - TAP (``u_tap``)
     - 4
     - 64

The budget is about 1% of each level's cells. The engine's 288 spares are 1.2% of the 24,845 routed
cells without fill that the release run gave it, and the top's 384 are 1.0% of its 37,414. With
their ties they take 4,997 um2 of the engine's rows (0.83%) and 6,662 um2 of the band's (0.56%) in
the placed layouts of the run at ``12055a4`` (run record Spare cells). The decision unit and the
candidate generation get the most. They hold most of the engine's control logic, and a fix in the
13-cycle decision loop has to be made in gates, since the loop cannot take another stage. At the top the splitter and the merge carry the stream
rules of the interface, and the TAP is small, with four bundles for a test-access fix.

The spares are added at the end of the placement stage, once the scan chains are stitched and the
cells are repaired and legal, and none is swapped, stitched or repaired there. They are legalized
into the room near their anchors and then held in place (FIRM), and later legalization, repair
and fill work around them. Added ahead of the placement stage's repair, they had cost the
engine's BIST compare path 0.3 ns (run record Spare cells). The logic spares, their
tie cells and tie nets are kept from optimization (dont_touch). The flops are not, because a
dont_touch flop stops the tree builder, but their tied clock pins keep them out of the tree and
out of timing. The floorplan sizes the core before the spares exist, and the starting utilization
stays 62%. The final stage compares every spare and tie with the record written when they were
placed and fails if one is missing, resized or moved.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 6.45 ns (155 MHz)
     - south edge, middle
   * - ``tck``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - south edge, test group

``clk`` passes the test clock mux and a root buffer, then runs as a trunk along the band to
the four engine clock pins and the top's leaf clusters. The plan gave an engine insertion delay
of 1.0 ns from pin to leaf. The routed engine has 1.48 ns at slow by sign-off (the mean arrival
at its port registers, maximum RC, the port driven by a ``sg13g2_buf_8``), 0.94 ns at typical
and 0.64 ns at fast, with 0.25 ns of skew over all registers.

.. list-table:: Engine clock path at slow, tree stage, one register of the decision unit
   :header-rows: 1

   * - stage
     - cells
     - ns
   * - port and pin buffer
     - ``sg13g2_buf_16``
     - 0.16
   * - root clock gate
     - ``sg13g2_slgcp_1``
     - 0.21
   * - three trunk levels, fanout 8
     - ``sg13g2_buf_16``
     - 0.57
   * - leaf clock gate
     - ``sg13g2_slgcp_1``
     - 0.19
   * - one or two leaf levels
     - ``sg13g2_buf_8``, ``sg13g2_buf_2``
     - 0.27
   * - at the register
     -
     - 1.41

The kit's fanout limit of 8 binds the tree. Below the root gate, 208 leaf clock gates and the
ungated registers need three levels of buffers, and every gated group needs one or two more
behind its gate. The only clock gate of the kit is a ``slgcp_1``, which drives its branch
slowly. Two shallower trees were tried at the tree stage: clusters of up to 120 um without
``buf_2``, and ``buf_8`` and ``buf_16`` alone. Both came out 0.05 to 0.1 ns later. The clock
pin in the middle of the south edge took about 0.1 ns off. An earlier layout read 2.07 ns
at sign-off, because two SRAM clock buffers hung on the root gate's output and slowed the
edge of the whole tree by 0.58 ns (run record Corner parasitics). SRAM clock buffers now join
the tree below its root net.

The engine's insertion is therefore kept at 1.5 ns. The engine's timing views are written
from the final extraction at each corner's RC, so they carry the sign-off's insertion, and
the top's tree balances its registers that talk to an engine against it. The tree builder
balances the top's other registers to the same arrival. On the 2.25:1 band the top's 7,385
registers arrive within 2.2 to 2.7 ns at slow (mean of early and late, ``func``), 5,268 of them
between 2.3 and 2.4 ns. No hold buffer of the top sits between registers more than 0.5 ns apart, so
a faster engine tree would save no hold buffers there, and the engine keeps its 1.5 ns (run record
Band of the top).

``clk`` and ``tck`` are asynchronous clock groups, because every crossing between them goes
through a two-stage synchronizer or is held static until read.

SRAM clocks
~~~~~~~~~~~

Every SRAM clock is tapped about 0.4 ns ahead of the register tree, because the macro's
clock-to-output takes nearly the whole period. The tap is the last tree net up from the nearest
leaf buffer that gives the lead and has room under the fanout limit, never the root net. The
routed leads are 0.14 to 0.31 ns in the engine and 0.27 to 0.37 ns at the top, short of
0.4 ns because the nets further up are full under the fanout limit or are the root net.
Sign-off's read paths pass with them (engine setup +0.53 ns at slow).

.. list-table:: Read data to the capture register, slow corner
   :header-rows: 1

   * - item
     - ns
   * - period
     - 6.45
   * - SRAM clock to output
     - 5.04 to 5.46
   * - setup uncertainty
     - 0.2
   * - left for wire and capture setup, same clock
     - 0.79
   * - left with the SRAM clock 0.4 ns early
     - 1.19

The gain costs only address and data setup, which has several nanoseconds to spare. It also
takes 0.4 ns off the delay that the SRAM inputs need for hold. The address hold at slow is
about 1.0 ns for a clock slew under 0.2 ns and grows to 1.38 ns at the slowest clock slew of
the macro's table, so the SRAM clock nets must be kept sharp. Both margins are checked with
the sign-off's 5% OCV, which takes about 0.27 ns of the read path.

Clock gating
~~~~~~~~~~~~

Each engine has an ungated branch right after its clock pin. It carries the port registers
of ``eng_active``, ``cfg_*`` and ``mbist_*``, the configuration registers and the BIST
controller. The root clock gate follows, on the kit's scan-enabled latch gate, enabled by
``eng_active`` or a BIST run, and everything else sits behind it. A gate that clocked its
own enable register would never open again.

The top is arranged in the same way. It has one root gate per unit, except the
configuration decoder and the TAP, which stay ungated. The small port stages that accept
and drop a bypassed field, and the handshake registers at the pins, are also ungated.
Between fields and through a bypassed field, the engines and the top's data-path units stop
at their roots and every SRAM is deselected. Leaf gates on register banks come on top of
that, as the idle target cannot be met with leaf gates alone.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST disabled
     - ``clk`` 6.45 ns, ``tck`` 40 ns on the TAP
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``tck`` 40 ns on every scanned register, through the mux to the engines' ``clk``
       pins
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST enabled
     - ``clk`` 6.45 ns on the BIST controllers and SRAM BIST pins, ``tck`` on the TAP
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``tck`` 40 ns on every register, the TAP's own and the muxed tree as one clock

``rst_n`` asserts asynchronously and is released by a two-stage synchronizer on ``clk``,
which ``test_mode`` bypasses. The engines get the synchronized reset. ``trst_n`` resets the
TAP alone.

In ``capture`` the paths that ``func`` and ``mbist`` treat as crossings become paths within
``tck``. The TAP's run bit is launched on the falling edge of ``tck`` and caught on the rising
edge behind the mux, so it has half a test period either way. The BIST status bits go from the
muxed tree back to the TAP's rising-edge synchronizer, and the bypassed reset synchronizer
hands ``rst_n`` to every register as an input timed to ``tck``. The layout repairs hold in all
four modes at once, so a repair for ``capture`` is never paid for out of a ``func`` margin. The core's copy of the TAP's BIST run bit has no reset of its own and follows
the bit through a core reset, so a core reset never starts a run.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - rails and straps
     - pins or feed
   * - ``me_engine``
     - Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical straps, a macro grid
       down to the SRAMs' Metal4 pins
     - the TopMetal1 straps as pins
   * - ``cepheus_me``
     - Metal1 rails, Metal5 and TopMetal1 straps in the band, TopMetal2 horizontal straps
       over the die joining the engines' TopMetal1 pins
     - five TopMetal2 taps per rail from the chip's core ring

The taps are at the south edge's quarter points (about 0.96, 1.92 and 2.88 mm from the west
edge) and at the north edge's thirds (about 1.28 and 2.56 mm).

The static drop limit is 2% per rail at 1.25 times peak power, where peak is the sustained
workload on noise-textured, high-motion video. Static drop is linear in current, so this is
1.6% at peak. The drops of the two levels add, and are shared out as below. The top
takes the larger part because it carries every engine's current from the taps.

Peak power is measured on the testbench's ``+test=workload`` run, whose case the reference
model's generator builds:

- The picture is 256 by 32 pixels (``B`` = 8, ``R`` = 4), sent as two fields with the beats
  in rotation, no gaps and no back-pressure.
- Both frames show band-limited noise at full contrast, with a standard deviation of 41
  levels and a mean step of 12 levels between neighbouring pixels.
- The background moves by (23, 7) quarter pels of half-motion per field, which is 11.5 by
  3.5 pixels between the two frames.
- Four noise-textured objects cover 40 of the 128 blocks and move at (-38, 13), (41, -6),
  (-17, -21) and (35, 18) quarter pels, up to 20.5 pixels between the frames. Every true
  motion is fractional in x and in y, so both frames are interpolated.
- The coarse inputs, and the temporal inputs of the first field, are the true motion within a
  few quarter pels, with 15% replaced by random vectors over the whole range, so some
  candidates land on the clamps. The second field takes the first field's refined vectors as
  its temporal input.

The power window runs from the first refined vector to the last. It therefore holds one field
turnaround and, since the picture is small, more block-row starts per block than a 1080p field.

The workload is not the bench's highest-power run. The ``edges`` run (motion of (-58, 27)
quarter pels in a 1080p-wide field) draws 245.3 mW, 13.6% over the workload's 215.9 mW, and
``integer`` and ``straddle`` draw 228.8 and 227.8 mW (run record Grid report and idle parts). The drop
and current density limits at 1.25 times the workload (269.9 mW) still cover all three, but the
sign-off's own figures are taken at the workload's power.

.. list-table:: Static drop budget per rail
   :header-rows: 1

   * - level
     - at peak
     - at 1.25 times peak
   * - top, tap to engine pin
     - 1.0%
     - 1.25%
   * - engine, pin to cell
     - 0.6%
     - 0.75%
   * - sum
     - 1.6%
     - 2.0%

Current density at 1.25 times peak must stay under 70% of the technology LEF's DC limit.

.. list-table:: DC limits of the grid layers
   :header-rows: 1

   * - layer
     - LEF limit (mA/um)
     - 70% of it
   * - Metal5
     - 2
     - 1.4
   * - TopMetal1
     - 15
     - 10.5
   * - TopMetal2
     - 16
     - 11.2

A resistive estimate of this floorplan puts 21 to 24% of a rail's current through one
north tap. With straps sized for a fifth of the current, those taps would run at 73 to 84%
of the limit. The straps at every tap are therefore sized for 30% of the rail's current,
and each tap is checked on its own.

The grid report of the routed layout at ``ad4dd31`` measured more than that at the north:
each north tap carries about 33% of its rail, 74 mA at 1.25 times the workload's 215.7 mW
(225 mA a rail), within 23.4% of the TopMetal2 limit. The two north taps therefore push about
150 mA into the north edge strap. The top's TopMetal2 straps run east to west only, so this
current reaches the rest of the die through the engines' TopMetal1 straps, which run north to
south over the whole engine and are its supply pins. One engine's straps carry its share of
the north current (about 37 mA) and its own load (about 53 mA) from its north edge, and both
are drawn off along its height into the cells and the TopMetal2 straps below.

The engine's TopMetal1 straps are sized for that current. For a current I that enters one end
of a strap set of total width W and length L and is drawn off evenly, the drop at the far end
is the sheet resistance times L I / 2W. With 0.021 ohm a square, L = 1,190 um and I = 90 mA,
that is 1.12 V um / W:

.. list-table:: Engine TopMetal1 straps, 19 a rail at a 45 um pitch, at 1.25 times peak
   :header-rows: 1

   * - strap width
     - W a rail
     - drop along the engine
     - TopMetal1 density
   * - 4 um
     - 76 um
     - 14.8 mV (1.2%)
     - 18%
   * - 14 um
     - 266 um
     - 4.2 mV (0.35%)
     - 62%

The 4 um straps alone took more than the top's whole share, which is what the first top
sign-off showed (1.47% of VSS at the middle of the east engine). The straps are now 14 um,
which keeps the TopMetal1 density under the kit's 70% and leaves room for the top's own
drop. The via stacks from the Metal1 rails keep the 4 um width, so the wider straps take no
routing tracks below them. The current density in these straps is 0.34 mA/um, far under
the limit.

Engine boundary budgets
-----------------------

Both sides of the engine boundary register at the pins, and the top's registers that face
an engine are balanced to the engine's insertion delay. A path across the boundary
therefore has the full period, less the launching register's clock-to-output, the wire
across the channel and band, the capture setup and the uncertainty. It is split at the
engine pin. An engine input gets an input delay of the top's clock-to-output plus the wire,
and the engine's own path from pin to register takes the rest. Outputs are split the same
way. The top takes 3.0 ns from its register to an engine pin, and the engine keeps
6.45 - 3.0 - 0.2 = 3.25 ns from the pin to its register. In ``shift`` and ``capture`` the
engine's pins have the top's 10 ns outside plus 3 ns across the band.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - engine input delay, ``func`` and ``mbist``
     - 0 to 3.0 ns
   * - engine output delay, ``func`` and ``mbist``
     - 0 to 3.0 ns
   * - engine pins in ``shift`` and ``capture``
     - 0 to 13.0 ns
   * - top pins in ``shift`` and ``capture``, on ``tck``
     - 0 to 10.0 ns

Flat timing across the hierarchy checks the split, since a budget met on both sides can
still hide a skew at the port registers.

Sizing
------

``LANES`` is the engine's sizing parameter, with 9 planned and 3 to 9 accepted. It is set
in the RTL default and never overridden. It is set from the first synthesis's cell count, to
the value that comes nearest 27,000 cells an engine. Only 3, 6 and 9 divide the neighborhood
into whole rows. At 9 lanes the engine had 46,072 logic cells, at 6 it had 43,298 and at 3 it
had 36,227, so ``LANES`` is 3 and a block takes at most 260 cycles.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``LANES``
     - 3
   * - engine logic cells at that size, first synthesis
     - 36,227
   * - top logic cells, first synthesis
     - 35,878

After the area work the engine is sized at each accepted lane count by the two floorplans'
rules, from its synthesized cell area with every flop taken as its scan flop. The top's rule
sets the die height from the 2.25:1 ratio, so the die grows with the engine's width alone. The
run is ``make sizing NUM_THREADS=2`` on the build of commit ``999f8f0``, and it synthesizes six
and nine lanes from a copy of the RTL with the same script and constraints. At the built count of
three the rules give exactly the routed outlines of both levels, and the command fails if they do
not. The six- and nine-lane rows are estimates from the rules, not layouts.

.. list-table:: Outline by lane count
   :header-rows: 1

   * - ``LANES``
     - engine standard cells
     - cell area with scan flops (um2)
     - engine outline (um)
     - die outline (um)
     - die area (mm2)
     - against 7 mm2
     - source
   * - 3
     - 21,117
     - 369,317
     - 853.44 x 1190.70
     - 3513.76 x 1559.56
     - 5.480
     - within
     - routed layout
   * - 6
     - 33,648
     - 543,917
     - 965.28 x 1345.68
     - 3961.12 x 1759.90
     - 6.971
     - within
     - estimate
   * - 9
     - 45,632
     - 717,338
     - 1064.16 x 1485.54
     - 4356.64 x 1933.78
     - 8.425
     - over
     - estimate

By the estimate six lanes fit the outline by 0.4%, with 3,900 um2 of engine cells to spare
(the largest engine within 7 mm2 has 547,800 um2). Nine lanes, which the 112-cycle block time
needs, do not fit. The locked die-area goals (1,020,000 um2 for the engine and 5,490,000 um2 for
the die) hold at three lanes only. Up to release 1.2 the band was sized from the top's cells
instead, which gave a 1654.06 um die height at three lanes.

Verification
------------

The interface specification and a reference model come before the RTL. The model, in
Python (``model/``), writes the test pictures, vector fields, configuration and expected
refined vectors into ``tests/cases/``. A self-checking SystemVerilog testbench, written
from the specification independently of the RTL, drives the top's ports and compares every
refined vector with the model. The engines are tested where they stand, through the top.
Every run asserts the beat rotation on its own stimulus.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - stimulus
     - result
   * - ``+test=workload``
     - sustained fields of noise-textured, high-motion video, beats in rotation, no
       back-pressure
     - ``FIGURE block_cycles N`` (the longest gap between stripe 0's vectors within a
       block row, row starts left out) and the activity for peak power
   * - ``+test=idle``
     - vertical blanking and bypassed fields with configuration writes and all three
       streams arriving, then a normal field
     - the idle activity, and no refined vector for a bypassed field
   * - ``+test=integer``
     - every candidate with integer x and y
     - the longest block, with every candidate reading 10 lines and straddling
   * - ``+test=straddle +then=wrap``
     - straddling candidates in both frames at several columns, then after a core reset a
       field of ten blocks a stripe whose blocks 7 to 9 in stripe 0 read straddling lines from
       slots past the window's wrap
     - every vector against the model
   * - ``+test=edges``
     - vectors pointing off the first and last rows and columns, every stripe start
     - every vector against the model
   * - ``+test=config``
     - penalty and seed changes between fields, and writes that the specification ignores
     - every vector against the model
   * - ``+test=small +then=coarse``
     - small pictures (few blocks per stripe, few rows), then after a core reset a field of
       seven block rows, whose coarse rows 2 and 3 take the slots of rows 0 and 1, and a
       full-width field whose two coarse rows differ in every column
     - every vector against the model
   * - ``+test=stalls``
     - random back-pressure on ``rvec`` and random gaps on the three input streams
     - every vector against the model
   * - ``+test=resets``
     - ``rst_n`` and ``trst_n`` alone and together, at their minimum length, from power-up and
       mid-traffic, with an access at every port in the first cycle after each; each reset in
       each of the first eight ``clk`` cycles of the run bit's transfer, ``trst_n`` ending
       across the status transfer into ``tck``, and ``rst_n`` in the middle of a BIST run
     - readies low in reset, the following field against the model, IDCODE from the first
       ``tck`` cycle, no run after a core reset, a whole run or none after a TAP reset, done
       and pass in MBIST_STATUS, and ``trst_n`` released with ``tms`` high
   * - ``+test=bist``
     - BIST runs through the TAP, started while idle, with a core reset and a TAP reset
       during a run
     - done and fail in MBIST_STATUS, the quiet cycles around ``A_BIST_EN``

The workload run gives the throughput figure against the specification's 112 cycles, and
its activity and that of the idle run give the power figures.

.. list-table:: Flow runs and scripts
   :header-rows: 1

   * - run or script
     - checks
     - where it runs
   * - engine placement (``make place-me_engine``)
     - channel density and the decision loop's timing at the first placement
     - CI
   * - top placement (``make place-cepheus_me``)
     - macro positions, pin sides, the band's density, and overflow once the global
       route is added in the next flow step
     - CI
   * - ``scripts/check_floorplan.py``
     - utilization, keep-outs, pin sides, macro orientation, channel widths, scan chains,
       routing layers, spares tied and open
     - CI
   * - spare count at the final stage, and ``scripts/check_flow.py``
     - every spare of the plan where the placement stage put it, still tied and open
     - every build, and CI
   * - current density and drop per rail and per tap on the routed top, at 1.25 times
       peak
     - the drop budget and the 70% density limit
     - ``make grid-check``, and ``make grid-report`` with the sign-off's drop and the maps
   * - idle power ratio from the workload and idle activity
     - standard-cell idle power at most 15% of full load
     - ``make idle-power``
   * - scan shift through every chain, and scan capture, on the final netlists
     - all 24 chains shift; every register takes its D or, behind a closed gate, keeps its load
     - ``make scan-shift``, CI and the release run
   * - memory BIST on the final netlists
     - every SRAM passes
     - ``make bist-netlist``, CI and the release run
   * - four-state reset simulation
     - no control output unknown after reset
     - ``make xcheck``, CI and the release run
   * - ``+test=resets`` from random start states (``make random-start``)
     - the run passes, and no RTL assertion fails, from eight random start states of the design
     - CI
   * - flat timing across the hierarchy
     - the engine boundary budgets, in all four modes
     - ``make flat-timing``, the release run

Sign-off runs the installed sign-off command with one configuration per level in
``signoff/``. Figures above that are not named with a run are derived from the specification,
the kit's macro views and the cell estimates. The runs in ``runs/`` give the measured ones.
