Cepheus-ME integration notes
============================

Cepheus-ME is delivered as one hard block, ``cepheus_me``, with its four engines (``me_engine``,
instances ``u_engine0`` to ``u_engine3``) placed and routed inside it. The routed outline is
3513.76 by 1559.56 um (2.25:1) from release 1.3, and was 3513.76 by 1654.06 um up to release 1.2.
Every signal pin is on the south edge, toward the memory controller and the
interpolator. The block takes one supply from the chip's core ring at five TopMetal2 taps per rail.
Its abstract blocks every layer from Metal1 to TopMetal2 over the whole outline, so no chip-level
wiring may cross it. The only openings are around the pins, on each pin's own layer (see Pin
access).

What is seen at the ports and registers, including the field sequence and every register, is set
by the Cepheus-ME interface specification. These notes cover what the chip integrator needs beyond
it.

Releases
--------

Releases 1.0 to 1.2 have the same outline, pins, pin order, supply taps and timing budgets.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - tie rule inside a candidate (interface specification, Cost)
   * - 1.0
     - ``051188f``
     - row order, the corner position (``dx`` = ``dy`` = -1) wins a full tie
   * - 1.1
     - ``f3791f9``
     - row order, the corner position wins a full tie
   * - 1.2
     - ``e32434a``
     - center first, as a metal-only fix of release 1.1's engine
   * - 1.3
     - ``9a9128c``
     - center first, from the RTL, at 2.25:1
   * - 1.4 (this line)
     - 
     - center first, from the RTL, at 2.25:1

Up to release 1.1 the corner position won every tie inside a candidate, so a flat area, a clipped
highlight or a letterbox gave each block its left neighbour's vector minus a quarter pel in both
axes, and the field crept along every block row up to the clamp. From release 1.2 the center
position wins such ties, and a flat area keeps its candidates' vectors (design review, SR-5).

Release 1.2 took eight spare gates of the engine's ``decision`` region and changed five masks
(``Metal1`` to ``Metal3``, ``Via1``, ``Via2``) inside the engine's outline. Its record and its own
views stay with its commit. From release 1.3 the decision unit is synthesized from RTL that holds
the rule, so both levels are laid out anew and every view of this line replaces release 1.2's.

Release 1.3 also shortens the top's band from 415.4 to 318.9 um, so the outline is 94.5 um lower:
3513.76 by 1559.56 um, 2.25:1 against 2.12:1. For the chip this changes:

- the outline's height, and the abstract with it;
- the engines, which stand 94.5 um lower inside the outline, flush with the new north edge of the
  core;
- the two north supply taps of each rail, which stay at the same x and move down with the north
  edge.

The signal pins keep the positions and order of release 1.2 on the south edge, and the south supply
taps stay where they were. The clock pin, the port budgets and the engine's clock insertion do not
change.

Release 1.4 mends the engine's field start, which dropped a fill group or candidate taken in the
two cycles after the field-start write. Inside the block the top never sends one that early, so no
field of release 1.3 lost a word. The engine's contract is in the interface specification's engine
port table. Both levels are laid out anew, so every view of this line replaces release 1.3's. The
outline, the signal pins and their order, the supply taps, the clock pin and the port budgets are
those of release 1.3.

Hand-off views
--------------

``make views`` builds every view from the committed files and copies it to ``build/views/LEVEL/``,
one folder for each level. The engine's views are handed off for reference only, since the top
already holds the engines. ``make -k views-check`` reads every view back once (see Read-back).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - generator
     - read back by
   * - GDS
     - ``cepheus_me.gds`` with the four engines merged in, ``me_engine.gds``
     - ``scripts/gds_merge.py`` in KLayout, from the final DEF and the kit's cell and SRAM layouts
     - KLayout, which checks the top cell, the used cells and the bounding box against the LEF
   * - abstract LEF
     - ``cepheus_me.lef``, ``me_engine.lef``
     - the router's abstract writer, in ``flow/cepheus_me/abstract.tcl`` and
       ``flow/me_engine/abstract.tcl``, from each level's final database, with the top's
       obstruction then opened around each pin by ``flow/common/pin_access.tcl``
     - the router, placed alone in a block with the technology LEF and its pins checked against
       the netlist, the engine's also linked with the top's netlist, and the top's routed to from
       a wrapper port below each signal pin
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib`` for the modes ``func``, ``shift``, ``capture`` and ``mbist`` and
       the corners ``slow``, ``typ`` and ``fast``
     - the same scripts, one session a mode and corner with only that corner's libraries loaded,
       from the mode's SDC without its driving cells
     - the engine's by the top's timing sessions, each mode with its own, the top's in a wrapper at
       its pins under the same mode's SDC, and each against the ``func`` view arc by arc
   * - netlist
     - ``LEVEL.v``, the engines as instances of ``me_engine``
     - the final stage, from the final database
     - the router's timing sessions
   * - SPEF
     - ``LEVEL_slow.spef`` (maximum RC), ``LEVEL_typ.spef``, ``LEVEL_fast.spef`` (minimum RC)
     - the final stage, one extraction with the kit's rules and the technology LEF's via
       resistance, its capacitance scaled by 1.12 at slow and 0.88 at fast
     - the router's timing sessions, with every loaded driver annotated
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, the same modes and corners
     - ``scripts/views/handoff_sdc.tcl``, a timer session of the final netlist with the corner's
       SPEF, from the mode's SDC in ``constraints/LEVEL/``
     - the router's timing sessions, each mode as a scene of its own, and a timer session with no
       helper whose port slacks are compared (see Views by mode)
   * - scan order
     - ``LEVEL_scan_order.txt``, one line a register with its chain, its position from
       ``scan_in`` and its name
     - ``scripts/scan_chains.tcl`` in the router, from the final database
     - not read back (see Scan)
   * - pin order
     - ``flow/cepheus_me/pins.cfg``, ``flow/me_engine/pins.cfg``
     - committed files, which the floorplans read
     - through the LEF

Each mode has its own SDC and Liberty at each corner, because the port budgets hold the clock's
arrival at that corner, and at the top the modes time the core on different clocks (see Views by
mode).

Release 1.1 was built with ``make -j4 signoff NUM_THREADS=4`` at commit ``f3791f9``, in a fresh
clone with an empty build folder: the release 1.1 run. The sign-off of both levels
passed in it, and so did its own steps after the sign-off (equivalence of both final netlists, flat
timing, grid report and idle power). Its ``make views-check`` step read every view back (see
Read-back), and the measured figures below come from its files. A few figures have no counterpart
in that run and come from earlier runs on the release 1.0 layout, which was built at ``051188f``.
Each of them names its run.

The final stage writes a SPEF file for each corner from the kit's extraction rules, with the via
resistance of the technology LEF. The rules are nominal, so the slow file (maximum RC) and the fast
file (minimum RC) differ from the typical one in capacitance alone, by factors of 1.12 and 0.88.
Every timing figure also rests on the kit's SRAM Liberty and, at the top, on the engine's Liberty
abstract, so the figures are estimates. The flat timing of the top with the four engine netlists
(``make flat-timing``) is the fuller check.

Supply
------

The block has one supply (``VDD`` and ``VSS``) at the kit's core voltage. Each rail enters at five
TopMetal2 taps from the core ring, three on the south edge near its quarter points and two on the
north edge near its thirds. At each point the two rails' taps stand side by side, 15 um apart. Each
tap is 20 um wide, and its pin reaches 2 um into the outline. ``flow/cepheus_me/taps.tcl``, called
from ``flow/cepheus_me/pdn.tcl``, places them. The positions below are read from the ``VDD`` and
``VSS`` pins of the final DEF of the release 1.3 run at ``9a9128c``, whose outline is 3513.76 by
1559.56 um. The south taps are where they were in releases 1.0 to 1.2. The north taps keep their x
and stand at the new north edge (y 1558.56 um at the pin center, against 1653.06 um before).

.. list-table:: Supply taps, TopMetal2, x from the west edge, and current at 1.25 times peak
   :header-rows: 1

   * - edge
     - ``VDD`` (um)
     - ``VDD`` (mA)
     - ``VSS`` (um)
     - ``VSS`` (mA)
   * - south
     - 850.94 to 870.94
     - 17.34
     - 885.94 to 905.94
     - 18.96
   * - south
     - 1729.38 to 1749.38
     - 20.32
     - 1764.38 to 1784.38
     - 21.60
   * - south
     - 2607.82 to 2627.82
     - 23.34
     - 2642.82 to 2662.82
     - 22.97
   * - north
     - 1178.64 to 1198.64
     - 81.76
     - 1143.64 to 1163.64
     - 75.65
   * - north
     - 2350.12 to 2370.12
     - 82.05
     - 2315.12 to 2335.12
     - 85.61

Every tap must be joined. Each tap is sized for its measured share of its rail with a tenth of the
rail in hand (north 48%, south 20%), at 1.25 times the 230 mW peak of the sign-off. That asks for 11
and 5 um, and the 20 um floor that the engines' drop needs binds. At 70% of the technology LEF's
TopMetal2 limit (11.2 mA/um) a 20 um tap carries up to 224 mA. The currents above come from the Power
grid report of the release 1.3 run (``make grid-report``, Supply taps), at 1.25 times the workload's
peak. The north taps carry 34 to 38% of their rail's current, and the largest tap current (85.61 mA,
4.28 mA/um) is 27% of the limit.

The same report gives the static drop inside the block at peak from both levels' sign-off runs
(Static drop, sign-off). Summed over both levels it is 0.665% of the supply on ``VDD`` and 0.767%
on ``VSS``, against 1.6%. The drop in the ring and the package is the chip's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - source
   * - ``clk``
     - 6.45 ns (155 MHz) at the slow corner
     - south edge, x = 1718.40 um, between ``pix_data[127]`` and ``pix_data[128]``
     - the chip's core clock
   * - ``tck``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - south edge, x = 2247.36 um, first of the test pins
     - the chip's test controller

Both clocks are timed with 0.2 ns of setup and 50 ps of hold uncertainty. ``clk`` passes the test
clock mux and drives the whole block through its own tree. ``tck`` always runs the TAP and, in scan
shift and capture, every scanned register through the same mux. The chip's tree must treat the
block's clock pins as sinks with the insertion delay that the Liberty view gives them (its clock
tree path arcs). The committed SDCs count the port budgets from the clock's arrival at a register
near the mean, and the hand-off SDCs give each budget with that arrival already added, as a plain
delay against the clock at the pin.

.. list-table:: Clock arrival at the reference registers of the top's ``func`` hand-off SDCs, from the pin, early to late (release 1.1 run at ``f3791f9``, estimates)
   :header-rows: 1

   * - clock
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``clk``
     - 3.25 to 3.59
     - 2.12 to 2.34
     - 1.46 to 1.61
   * - ``tck``
     - 2.74 to 3.03
     - 1.75 to 1.93
     - 1.20 to 1.33

The reference register is chosen at each corner and is named in a comment of the SDC file. The
flat timing of the same run (``make flat-timing``) puts the mean ``clk`` arrival over the top's
7,385 registers in ``func`` at 3.42 ns at slow and 1.53 ns at fast.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - scope
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - every ``clk`` register of both levels, including an unfinished BIST run
   * - ``trst_n``
     - 80 ns
     - the TAP alone, while traffic and a BIST run go on

Both resets assert asynchronously. ``rst_n`` is released through a two-stage synchronizer on
``clk``, which ``test_mode`` bypasses. At power-up both resets must be applied, and ``trst_n`` must
be asserted no later than ``rst_n`` ends. ``trst_n`` must be released with ``tms`` high. ``clk``
must run while ``rst_n`` is low, because the core's copy of the TAP's run bit has no reset and
settles in those cycles. What each reset alone clears and leaves, and when the ready outputs rise
again, is given in the interface specification (Resets).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - how it is entered
   * - ``func``
     - 0
     - 0
     - normal operation, after both resets
   * - ``shift``
     - 1
     - 1
     - pins held by the tester, chains shifted on ``tck``
   * - ``capture``
     - 1
     - 0
     - one ``tck`` pulse between a load and an unload (see Scan)
   * - ``mbist``
     - 0
     - 0
     - a rising edge of the TAP's ``run`` bit (see Memory BIST)

``test_mode`` and ``scan_en`` are static in each mode and are not timed against a clock.

Port timing
-----------

Every port is registered next to its pin. Budgets count from the mean arrival of the named clock at
the block's registers (see Clocks and resets). Each input is modeled as driven by the kit's
``sg13g2_buf_2`` (``clk`` and ``tck`` by ``sg13g2_buf_8``), and every pin has a 15 fF load. The
minimum delay of every budget is 0.

.. list-table:: ``func`` and ``mbist``
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - pixels
     - ``pix_valid``, ``pix_data``, ``pix_engine``, ``pix_frame``, ``pix_sof``; ``pix_ready``
     - ``clk``
     - 2.6
     - 2.9
   * - coarse vectors
     - ``cvec_valid``, ``cvec_data``; ``cvec_ready``
     - ``clk``
     - 3.2
     - 2.9
   * - temporal vectors and configuration
     - ``tvec_valid``, ``tvec_data``; ``tvec_ready``
     - ``clk``
     - 3.2
     - 2.9
   * - refined vectors
     - ``rvec_ready``; ``rvec_valid``, ``rvec_data``
     - ``clk``
     - 3.2
     - 2.9
   * - scan chains
     - ``scan_in``; ``scan_out``
     - ``clk``
     - 3.2
     - 2.9
   * - test access port
     - ``tms``, ``tdi``; ``tdo``
     - ``tck``
     - 10.0
     - 10.0

In ``shift`` and ``capture`` every data port, the chain pins and ``rst_n`` are timed on ``tck``
with 10 ns on each side. In ``func`` and ``mbist`` the paths from ``rst_n`` and ``trst_n`` are bounded to 6.45 ns and
their hold is not timed, and in ``shift`` the same holds for ``trst_n``.
The crossings between ``clk`` and ``tck`` are bounded to one ``clk`` period, because each goes
through a two-stage synchronizer or is held static until read.

Views by mode
-------------

The sign-off's SDCs take each port's clock reference from a helper (``/opt/signoff/sdc.tcl``) that
picks the register nearest the mean clock arrival and passes it to the timer as a reference pin.
The hand-off SDC of a mode and corner is written by ``scripts/views/handoff_sdc.tcl`` in a timer
session of the final netlist with that corner's SPEF. The session reads the committed SDC with the
helper, and each budget is then written as a plain number against its clock, with the reference
register's arrival added to an input delay and taken from an output delay. The late arrival goes
into ``-max`` and the early one into ``-min``, because that is what the timer uses for a reference
pin on each side. A budget without ``-max`` or ``-min`` becomes one line of each. The file's first
comment line says that it is generated and by which script, and a comment names the reference
register and its arrivals. The timer sessions read the sign-off's Liberty (the flow platform's
cells and the kit's SRAMs), and they run in OpenROAD, the sign-off's timer (see the tools' notes).

.. list-table::
   :header-rows: 1

   * - view
     - models
     - left out
   * - ``LEVEL_MODE_CORNER.sdc``
     - the mode's clocks, case analysis, derates, drivers, loads, budgets and exceptions at one
       corner
     - the helper's choice at another corner or on another extraction, since the budgets hold this
       corner's arrival on the hand-off SPEF
   * - ``me_engine_MODE_CORNER.lib``
     - the engine's pins against its ``clk`` pin, with its tree as clock tree path arcs
     - paths inside the engine, which only the netlist views and the flat timing see
   * - ``cepheus_me_MODE_CORNER.lib``
     - the top's pins against ``clk`` and ``tck``, with the engines inside read through their
       ``func`` views
     - paths inside the block, the path exceptions (``set_max_delay`` from ``rst_n`` and
       ``trst_n``, the crossings between the clocks and every ``-hold`` false path), which a model
       of the pins cannot hold

The timing views follow the mode's case analysis. At the top, ``test_mode`` selects the clock mux,
so in ``func`` and ``mbist`` the core's arcs are on ``clk`` and only the TAP's are on ``tck``,
and in ``shift`` and ``capture`` every arc is on ``tck`` and ``clk`` has none. A chip that times
the block in a test mode must therefore read that mode's view. At the engine, ``scan_en`` picks
the scan input of each register, but the kit's scan register checks both data inputs in every
state of ``scan_en``, so every mode keeps the same arcs. The top's layout and its sign-off read the
engine's ``func`` views under their old names (``me_engine_CORNER.lib``) in every mode, which the
arc comparison below allows.

The figures below come from the release 1.1 run at ``f3791f9`` unless they name another run. Every
read-back passed.

.. list-table:: Each mode's Liberty against ``func``, arc by arc (``scripts/views/lib_compare.py``)
   :header-rows: 1

   * - level
     - modes
     - result at slow, typ and fast
   * - ``me_engine``
     - ``shift``, ``capture``, ``mbist``
     - 716 arcs in each, none added or removed, largest change 0.23 ps (``shift``, ``clk`` to
       ``scan_out[3]`` at typ)
   * - ``cepheus_me``
     - ``mbist``
     - 809 arcs, the same values
   * - ``cepheus_me``
     - ``shift``, ``capture``
     - 806 arcs against 809, the 792 pin checks and arcs on ``tck`` in place of 795 on ``clk``, and
       ``tck``'s own tree and pulse figures changed

The arc comparison must find the engine's three test modes and the top's ``mbist`` the same as
``func`` within 1 ps, and fails otherwise.

The port read-back times each hand-off SDC in a session that sources nothing and defines no helper
proc, on the hand-off netlist and SPEF. The file must name no helper, source nothing and hold no
reference pin. The worst setup and hold slack from or to every port is compared with the session
that wrote the file, on the same netlist, parasitics and Liberty, within 1 ps. Only the rounding of
the written budgets to 0.1 ps can differ there. Every endpoint whose worst path starts or ends at a
port is also compared with the sign-off's report of the same mode and corner, within 0.1 ns. The
sign-off extracts the layout itself, with less capacitance than the hand-off SPEF, and that moves
the clock's arrival and so every budget.

In the release 1.1 run ``make views-check`` ran before the sign-off, so the comparison found no
sign-off report. Its summary gives "not run" for every mode and corner, and the check passed
without it. ``scripts/views/port_compare.py`` of ``f3791f9`` was then run by hand on the same run's
files after both sign-off runs had passed, with the same tolerances. Every mode and corner passed,
and its figures are the sign-off column below. From commit ``260e0d0`` ``make signoff`` makes this
comparison as an own step after the sign-off, and a missing report fails it.

.. list-table:: Worst port slack difference, hand-off SDC against the helper (release 1.1 run, ps)
   :header-rows: 1

   * - level
     - mode
     - own session, slow / typ / fast
     - sign-off, slow / typ / fast
   * - ``me_engine``
     - every mode
     - +0.02 / -0.05 / -0.05
     - -33.5 / -20.5 / -13.2
   * - ``cepheus_me``
     - ``func``, ``mbist``
     - -0.05 / -0.04 / +0.04
     - -91.9 / -73.2 / -63.1
   * - ``cepheus_me``
     - ``shift``, ``capture``
     - +0.05 / +0.01 / +0.04
     - -92.6 / -72.9 / -62.9

The own session is the check that holds each budget, and the sign-off comparison would miss a
budget error of less than 0.1 ns. At the top's slow corner the sign-off difference comes within
8 ps of that tolerance. ``make views-ports-fault`` passes only when the read-back fails on
the engine's ``func`` SDC at slow with the output budget of ``fill_ready`` 0.1 ns larger ("fill_ready
setup differs by -100.0 ps") and on the committed SDC handed off in its place ("line 26 needs more
than the timer: source /opt/signoff/sdc.tcl"). ``make views-arcs-fault`` passes only when the arc
comparison fails on the engine's ``shift`` view at slow with one setup value of ``fill_data[0]`` 2 ps
larger. The release 1.1 run does not run these fault targets. In the views run at ``79c7a94`` on
the release 1.0 layout all three faults were found.

.. list-table:: Worst slack at the pins, top's Liberty in a wrapper under the same mode's hand-off SDC (ns, estimates)
   :header-rows: 1

   * - corner
     - ``func``, ``mbist`` setup / hold
     - ``shift`` setup / hold
     - ``capture`` setup / hold
   * - slow
     - +0.081 / +0.716
     - +3.817 / +0.722
     - +3.817 / +0.722
   * - typ
     - +1.065 / +0.407
     - +4.735 / +0.412
     - +4.735 / +0.412
   * - fast
     - +1.634 / +0.228
     - +5.285 / +0.232
     - +5.285 / +0.232

The wrapper times the view on a propagated clock, so its clock tree path arcs count. Its 421 model
pins match the netlist's 421 port bits in every mode.

The run times come from the views run on the release 1.0 layout, since the release 1.1 run built
the views in parallel with other steps. There ``make views`` at ``806b427`` took 11 min 35 s in two
runs with ``-j3 NUM_THREADS=1`` (the first stopped at the top's first test-mode view), most of it in
the 24 sessions that write the hand-off SDCs (about 40 s each at the engine and 100 s at the top,
timed alone). ``make views-check`` at ``79c7a94`` took 8 min 31 s with the same options, on a
machine that other jobs shared.

Pins
----

The pin orders of both levels are agreed, and integration takes them as they are. The top's order
is in ``flow/cepheus_me/pins.cfg`` and the engine's in ``flow/me_engine/pins.cfg``, one group a line
from west to east, and each level's floorplan places its pins from its own file.

Every signal pin of both levels is on Metal2, 0.2 um wide and 0.8 um tall. Its center stands 0.4 um
above the south edge, so the pin lies inside the outline. The positions below are pin centers, read
from the final DEF of each level in the release 1.1 run at ``f3791f9``.

The top's 421 signal pins are spread at a pitch of 3.84 um between the two SRAM pairs, from
x = 883.20 um to 2600.16 um, with a gap of 18.72 um between groups.

.. list-table:: Top pin groups, west to east (release 1.1 run)
   :header-rows: 1

   * - first pin at x (um)
     - group
   * - 883.20
     - ``tvec_valid``, ``tvec_ready``, ``tvec_data[31:0]``
   * - 1028.64
     - ``cvec_valid``, ``cvec_ready``, ``cvec_data[31:0]``
   * - 1174.08
     - ``pix_valid``, ``pix_ready``, ``pix_engine[1:0]``, ``pix_frame``, ``pix_sof``
   * - 1212.00
     - ``pix_data[127:0]``
   * - 1718.40
     - ``clk``, ``rst_n``
   * - 1740.96
     - ``pix_data[255:128]``
   * - 2247.36
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
       ``scan_in[23:0]``, ``scan_out[23:0]``
   * - 2473.44
     - ``rvec_valid``, ``rvec_ready``, ``rvec_data[31:0]``

The engine's order follows the band's flow below the engines. Candidates come from the upsampler in
the west, fill data from the stream splitter in the middle and results go to the output merge in the
east. The engine's 358 signal pins are placed as follows.

- The clock group (``clk``, ``rst_n``, ``eng_active``) is centered on the south edge, with
  ``rst_n`` at the middle of the edge, x = 426.72 um.
- The candidate, configuration and test groups share the west half at a pitch of 6.24 um.
- The fill and result groups share the east half at a pitch of 0.96 um.
- Bits ``j`` and ``j + 128`` of ``fill_data`` stand side by side, in the order ``fill_data[0]``,
  ``fill_data[128]``, ``fill_data[1]``, ``fill_data[129]`` and so on, because both leave the same
  slice of the splitter's beat and fill registers.

.. list-table:: Engine pin groups, west to east (release 1.1 run)
   :header-rows: 1

   * - first pin at x (um)
     - group
   * - 13.44
     - ``cand_valid``, ``cand_ready``, ``cand_type[2:0]``, ``cand_data[23:0]``
   * - 198.72
     - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
   * - 334.08
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``mbist_start``, ``mbist_done``,
       ``mbist_fail``
   * - 425.76
     - ``clk``, ``rst_n``, ``eng_active``
   * - 437.28
     - ``fill_valid``, ``fill_ready``, ``fill_row_start``
   * - 499.68
     - ``fill_data``, bits ``j`` and ``j + 128`` side by side
   * - 804.96
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``

Pin access
~~~~~~~~~~

The top's abstract is written with every layer blocked over the whole outline, and the obstruction
is then opened around each pin shape on the pin's own layer. Each opening reaches from the outline
edge to the layer's widest spacing beside and above the pin, 0.60 um on Metal2 and 2.0 um on
TopMetal2. A chip router can ask for the 0.60 um beside an obstruction wider than 10 um over a run
of 10 um or more, so a wire on the pin keeps its rule whatever the run length. Every other layer
stays blocked over the whole outline, so a pin is reached only by a wire on its own layer that
arrives from outside the edge. Each signal pin thus has a 1.4 by 1.4 um opening on Metal2, and
each supply tap a 24 by 4 um opening on TopMetal2.

The real layout's metal inside an opening is not written as an obstruction. Another net's wire or
via landing can lie there, beside the pin at the minimum spacing or more. This is safe because no
other wire fits into an opening, which would take twice the minimum spacing plus the minimum width
(0.62 um on Metal2, 6 um on TopMetal2). The only metal a chip router can add inside the outline
lies on the pin itself.

The access was shown by routing (see Read-back). The engine's abstract is not opened in the same
way. Its pins lie under its whole-outline obstruction as the top's did, and the top's router
reaches them because it lets a wire into a pin that an obstruction covers. The engine's views are
for reference only, and opening its abstract would change the top's layout inputs.

Port rules
----------

The handshakes, the field sequence and the layout of a pixel beat are set by the interface
specification (Top ports). The memory controller must keep these rules:

- Pixel beats arrive in strict rotation over the engines, 0, 1, 2, 3, starting with engine 0 at
  ``pix_sof``, and each engine's beats alternate previous and next frame in the order that the
  specification gives. Another order can stop the stream for good, and only ``rst_n`` then clears
  it.
- Lines and columns outside the picture arrive padded with the clamped picture pixel.
- Each stream opens a field with its own mark: the beat with ``pix_sof``, a field marker on
  ``cvec`` and a field marker on ``tvec``, followed by the field's configuration writes and at
  least one vector. The block holds each stream at its mark until the field before has drained.
- A field that opens with bypass set is accepted and dropped whole on all three streams, and no
  refined vector is sent for it. It must still carry its full length at the current ``B`` and
  ``R`` on every stream.

Test access
-----------

The TAP's instructions, registers and edges are given in the interface specification (Test access
port).

Memory BIST
~~~~~~~~~~~

One run tests all 20 SRAMs at once with March C-, and takes at most 2,600 cycles of ``clk``:

#. Select MBIST_CTRL and update ``run`` to 1. If it is already 1 from an earlier run, update it to
   0 first, because only a rising edge starts a run.
#. The run begins at the next field boundary with the previous field drained, or at once when the
   block is idle after reset. The streams stay held at their marks until it ends.
#. Select MBIST_STATUS and shift it out until the five done bits are set, then read the five fail
   bits.

What further edges of ``run`` do, and what done, fail and the SRAM contents hold after a run, is
given in the interface specification (Memory BIST).

Scan
~~~~

There are 24 chains, shifted on ``tck`` with ``test_mode`` and ``scan_en`` high. Chain ``i`` of
engine ``e`` is top chain ``4e + i``, and chains 16 to 23 hold the top's own registers. No chain
inverts. The first register after ``scan_in`` is position 1 in
the scan order file, so after as many ``tck`` cycles as the chain is long, the first bit shifted in
sits in the last register.

The table below is that of the release 1.4 run at ``f79e6f0``, written by
``scripts/scan_chains.tcl`` (``make scan-chains``) from the final databases. In the same run's scan
shift check (``make scan-shift``) the simulator loaded every chain of both netlists with as many
bits as the table gives, and no bit was wrong.

.. list-table:: Scan chains (release 1.4 run)
   :header-rows: 1

   * - chains
     - length
     - registers
     - first register
     - last register
   * - 0, 4, 8, 12
     - 762
     - engine chain 0
     - ``u_engineE/u_cand.word_type[2]$_DFF_P_``
     - ``u_engineE/u_cand.word_data[17]$_DFF_P_``
   * - 1, 5, 9, 13
     - 763
     - engine chain 1
     - ``u_engineE/u_regs.cfg_data_q[5]$_DFF_PN0_``
     - ``u_engineE/u_cand.queue[0][6]$_DFFE_PP_``
   * - 2, 6, 10, 14
     - 762
     - engine chain 2
     - ``u_engineE/u_cand.queue[0][17]$_DFFE_PP_``
     - ``u_engineE/u_fill.group[68]$_DFFE_PP_``
   * - 3, 7, 11, 15
     - 763
     - engine chain 3
     - ``u_engineE/u_cand.left_x[7]$_DFFE_PN0P_``
     - ``u_engineE/u_fill.group[127]$_DFFE_PP_``
   * - 16
     - 923
     - top
     - ``u_mbist.read_word[49]$_DFF_P_``
     - ``u_mbist.read_word[68]$_DFF_P_``
   * - 17
     - 923
     - top
     - ``u_upsampler.g_slot[0].g_col[90].entry[1]$_DFF_PP0_``
     - ``u_upsampler.g_slot[0].g_col[23].entry[8]$_DFF_PP0_``
   * - 18
     - 923
     - top
     - ``u_cfg_decoder.u_pins.entry0[16]$_DFF_PP0_``
     - ``u_upsampler.g_slot[0].g_col[51].entry[1]$_DFF_PP0_``
   * - 19
     - 923
     - top
     - ``u_upsampler.g_slot[0].g_col[98].entry[7]$_DFF_PP0_``
     - ``u_upsampler.g_slot[0].g_col[112].entry[8]$_DFF_PP0_``
   * - 20
     - 923
     - top
     - ``u_stream_split.u_pins.entry0[10]$_DFF_PP0_``
     - ``u_stream_split.u_pins.entry1[146]$_DFF_PP0_``
   * - 21
     - 923
     - top
     - ``u_stream_split.u_pins.entry1[240]$_DFF_PP0_``
     - ``u_upsampler.expect_marker$_DFFE_PP0P_``
   * - 22
     - 923
     - top
     - ``g_queue[0].u_cand_queue.row[2]$_DFFE_PP0P_``
     - ``u_stream_split.row_count[6]$_DFFE_PP0P_``
   * - 23
     - 924
     - top
     - ``u_mbist.read_word[5]$_DFF_P_``
     - ``u_mbist.read_word[28]$_DFF_P_``

The script writes one row a chain. The rows of the four engines, which are identical but
for the instance, are joined, and ``u_engineE`` stands for ``u_engine0`` to ``u_engine3``. The chain pins lie
between the top's ``scan_in`` and ``scan_out`` pins and the engine's, with no register of the top
on an engine's chain. The top's scan order file lists an engine chain as one line, and the engine's
file gives its registers.

Every scanned register is on a chain. These registers are not:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - clock and reset in scan
   * - TAP (``u_tap``), with its status synchronizer
     - 66
     - ``tck`` directly (6 of them on its falling edge), held in reset by ``trst_n``
   * - clock gate latches
     - 265 in the top, 208 in each engine
     - transparent while their clock is low
   * - SRAM arrays
     - 4 in the top, 4 in each engine
     - their gated clocks, no reset

Capture
~~~~~~~

A scan test loads every chain, gives exactly one capture pulse and unloads every chain while
loading the next pattern. The clocks are stopped (``tck`` low) at every change of a test pin:

#. Hold ``trst_n`` low for the whole scan test, so the TAP stays in Test-Logic-Reset and its
   ``run`` bit stays 0. Set ``test_mode`` to 1, ``scan_en`` to 1 and ``rst_n`` high, and hold the
   functional inputs at fixed values.
#. Shift 924 ``tck`` cycles, the longest chain, to load every chain.
#. With ``tck`` low, set ``scan_en`` to 0.
#. Give one ``tck`` pulse.
#. With ``tck`` low, set ``scan_en`` to 1, and shift the next load while the captured values come
   out on ``scan_out``.

``scan_en`` is not timed as a path, so the tester changes it only with ``tck`` low and leaves a
whole ``tck`` period (40 ns) before the next rising edge, as the check below does. The clock mux is
a plain ``sg13g2_mux2``, which can glitch when ``test_mode`` switches under a running ``clk``. That
does no harm at entry, because the load overwrites every register, nor at exit, because both
resets must be applied after a scan test and before functional use.

With ``test_mode`` high the clock mux sends ``tck`` to the whole core tree and to the engines'
``clk`` pins, and ``clk`` has no effect, whether it runs or not. ``rst_n`` reaches the core
registers directly instead of through the synchronizer. The clock gates (``sg13g2_slgcp_1``) take
``scan_en`` at their test enable, so every gate is open in shift. In capture each gate follows its
functional enable, latched while ``tck`` is low, so a register behind a closed gate keeps its
loaded value and shifts it out unchanged. The enables come from the loaded registers and the
held inputs. In each engine 1,410 of the 3,049 registers sit behind the root gate and a leaf gate
in series, and are clocked only where both are open.

The SRAMs are not bypassed in scan. Their clocks pass the same gates, and their enables,
addresses and data come from scan registers, so every load and capture pulse reads and writes
them at random, through the BIST port where the loaded ``bist_enable`` is 1. Their contents after
a scan test are undefined. The registers that take SRAM read data therefore capture the output of
the last read, and the tester must mask them unless its patterns model the SRAMs:

.. list-table::
   :header-rows: 1

   * - level
     - registers at the SRAM outputs
     - count
   * - each engine
     - ``u_store.read_data``
     - 256
   * - top
     - ``u_mbist.read_word``
     - 128
   * - top
     - ``u_output_merge.captured``
     - 18
   * - top
     - ``u_line_buffers.above_q``, ``even_q``, ``odd_q``
     - 15 each

The BIST controllers' registers are on the chains and take one step at the capture pulse like
any other register. No run is started from the TAP in scan, because ``trst_n`` holds ``run`` at 0.
The engines' ``mbist_start`` comes from the top's registers, so the load decides it.

A low ``rst_n`` clears 8,413 of the 19,581 chain registers at once, including 290 in each engine,
and the other 11,168 have no reset, as the reset pattern of the capture check on the release 1.0
layout found. The tester keeps ``rst_n`` high except in a pattern that tests the reset itself: load,
pulse ``rst_n`` low with the clocks stopped, unload.

The scan capture check (``make scan-shift``, after the shift check) passed at both levels in the
release 1.1 run at ``f3791f9``, with 80 random patterns and one reset pattern. The inputs are drawn
anew for each pattern and held through its load and capture. The Scan capture on the release
netlists record has the check's figures on the release 1.0 layout and what was not checked.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes, in bundles of 16 placed among the cells of
the units where a fix is most likely. A bundle holds two ``sg13g2_inv_1``, one ``sg13g2_buf_2``
and one ``sg13g2_buf_4``, two each of ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, one each of
``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
and ``sg13g2_xor2_1``, an ``sg13g2_dfrbp_1`` held in reset and an ``sg13g2_dfrbpq_1`` with its
reset tied high, which serves as the flop without reset. Every input of a spare, clock pins
included, is tied to a ``tielo`` or ``tiehi`` cell of its own bundle, and every output is open. No
spare is on a scan chain or on the clock tree, and every spare is fixed in place in the final DEF.

.. list-table:: Spares by region, in the final layout of the release 1.1 run at ``f3791f9``
   :header-rows: 1

   * - level
     - region
     - unit
     - spares
     - ties
     - place, x and y of the cells' origins (um)
   * - ``me_engine``
     - ``decision``
     - ``u_decision``
     - 112
     - 42
     - 146 to 848, 83 to 174, along the south edge
   * - 
     - ``cand``
     - ``u_cand``
     - 96
     - 36
     - 174 to 817, 19 to 215, along the south edge
   * - 
     - ``fetch``
     - ``u_fetch``
     - 80
     - 30
     - 597 to 726, 204 to 711, below the next-frame SRAM pair and in its channel
   * - ``cepheus_me``
     - ``split``
     - ``u_stream_split``
     - 112
     - 42
     - 1405 to 3287, 208 to 378, across the middle of the band
   * - 
     - ``merge``
     - ``u_output_merge``
     - 112
     - 42
     - 2703 to 3271, 242 to 348, in the band's east part
   * - 
     - ``cfg``
     - ``u_cfg_decoder``
     - 96
     - 36
     - 926 to 3342, 98 to 333, across the band
   * - 
     - ``tap``
     - ``u_tap``
     - 64
     - 24
     - 3437 to 3490, 197 to 325, at the band's east end

A spare is named ``spare_REGION_CELL_INDEX`` (``spare_decision_nand2_1_3``), and a tie cell
``spare_REGION_tielo_INDEX`` with its net ``spare_REGION_tielo_INDEX_net``. The placement stage
writes every spare's name, cell and place to ``build/LEVEL/spares.tsv``.

.. figure:: ../runs/me_engine_spares.png

   The engine's final layout from the run at ``12055a4``, with the spares and ties of ``cand`` in
   green, ``decision`` in yellow and ``fetch`` in cyan (``make spare-pictures``, which runs
   ``scripts/spares_picture.tcl``).

.. figure:: ../runs/cepheus_me_spares.png

   The top's final layout from the same run, with ``cfg`` in green, ``merge`` in yellow, ``split``
   in cyan and ``tap`` in magenta.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix is written as a netlist edit in a Tcl file, with ``connect_pin``, ``disconnect_pin``
and ``make_net`` commands, and nets may be looked up by a register's pin. A spare's input is taken off its tie net before it is
connected, for example ``disconnect_pin spare_decision_tielo_0_net spare_decision_inv_1_0/A``, and
the spares are best taken from the bundle nearest the logic that they join. The edit in
``tests/cases/eco/me_engine_example.tcl`` shows the form.

``make eco-metal-LEVEL EDIT=FILE`` then reads the level's final database and
applies the edit. It fails if the edit added, removed, resized or moved a cell. At the top it
takes the wires off every net whose pins changed and routes those nets again (global routing, then
detailed routing). In the engine a net that lost a pin keeps the wires that still serve its other
pins, the router adds only what is missing, and the new wiring stays on Metal1 to Metal3, with Via3
to Metal5 held around the edit, as release 1.2's fix was routed. It then checks the placement and the cells once more
and writes ``spare_eco.odb``,
``spare_eco.def`` and ``spare_eco.v`` beside ``final.odb``, with the router's violations in
``spare_eco_summary.rpt``. The final database stays as it was. The detailed router may also take
up a few neighbouring nets, so the target compares the wiring of both DEFs, lists every net that
changed and fails if a supply net's wiring changed.

The stage adds no antenna diode, since that would change the base layers, and reports the antenna
check only. It does not extract, time or stream the edited layout, so a fix still needs the final
stage's extraction, the GDS and the sign-off on the edited database before it is released.

Read-back
---------

In the release 1.1 run at ``f3791f9``, ``make -j4 signoff NUM_THREADS=4`` ran ``make
views-check``, which read every view below once. Each read-back writes ``summary.rpt`` in
``build/views_check/``, and the target fails on any fault. Every read-back of the release 1.1 run
passed.

.. list-table:: View read-back (release 1.1 run)
   :header-rows: 1

   * - read-back
     - views read
     - result
   * - timing of each level's netlist, every mode, slow, typ and fast
     - netlist, SPEF and the four hand-off SDCs of the corner, and at the top the engine's LEF and
       its Liberty of each mode at the corner
     - pass
   * - the top's Liberty at its pins in a wrapper, every mode, slow, typ and fast
     - the mode's top Liberty, the top's LEF, netlist (for its ports) and the mode's hand-off SDC
     - pass, 421 model pins for 421 port bits in every mode
   * - port slacks of each hand-off SDC against the session that wrote it, every mode and corner
     - netlist, SPEF and hand-off SDC of each level, and at the top the engine's ``func`` Liberty
     - pass, 712 port checks at the engine, 798 (``func``, ``mbist``) and 799 (``shift``,
       ``capture``) at the top, the comparison with the sign-off made afterwards by hand (see
       Views by mode)
   * - each mode's Liberty against ``func``, arc by arc
     - the Liberty views of each level
     - pass
   * - the engine's LEF placed in a block of its own
     - technology LEF, engine LEF, engine netlist (for its ports)
     - pass, 853.44 by 1190.7 um, 358 signal pins for 358 port bits, ``VDD`` and ``VSS`` with 19
       shapes each on TopMetal1, obstructions from Metal1 to TopMetal1
   * - the top's LEF placed in a block of its own
     - technology LEF, top LEF, top netlist (for its ports)
     - pass, 3513.76 by 1654.06 um, 421 signal pins for 421 port bits, ``VDD`` and ``VSS`` with 5
       shapes each on TopMetal2, obstructions from Metal1 to TopMetal2
   * - the top's LEF routed to in a wrapper
     - technology LEF, top LEF
     - pass, 421 of 421 nets routed, no violation (see the pin access table below)
   * - the engine's GDS
     - engine GDS and LEF
     - pass, bounding box equal to the LEF's outline
   * - the top's GDS
     - top GDS, top LEF and engine LEF
     - pass, bounding box equal to the LEF's outline, ``me_engine`` placed 4 times

The pin access read-back (``make views-pin-access-cepheus_me``) is part of ``make views-check``
and ran in the release 1.1 run. It places the top's LEF in a wrapper 10.08 um larger on each side,
with only the technology LEF loaded, puts a port on the wrapper's edge below each signal pin on the
pin's layer and routes one net to each pin with global and detailed routing. It passes when every
net is routed, every pin is reached by its net's wires, the router leaves no violation and every
pin, supply taps included, is clear of the obstruction by its layer's widest spacing. The router
lets a wire into a pin that an obstruction covers, so the clearance test is what finds a covered
pin. The router's own spacing to an obstruction is short of the 0.60 um rule, too.

The first row below is the release 1.1 run's. That run does not run the fault target
(``make views-pin-access-fault``) or the engine's read-back, so the other rows come from a run on
the release 1.0 layout. There the slow abstract session ran alone on the final database at
commit ``59ebe62``, then the read-back, its fault target and ``make views-pin-access-me_engine``
with ``NUM_THREADS=3``. A copy with 0.3 um openings, routed once by hand in that run,
gave no violation.

.. list-table:: Pin access read-back
   :header-rows: 1

   * - LEF
     - run
     - pins too close
     - nets routed
     - pins reached
     - violations
     - routing (s)
     - result
   * - top, opened (hand-off)
     - release 1.1, ``f3791f9``
     - 0 of 423
     - 421 of 421
     - 421
     - 0
     - 0.1
     - pass
   * - top, as first written, every layer blocked whole
     - ``59ebe62``
     - 423 of 423
     - 421 of 421
     - 421
     - 0
     - 0.1
     - fail
   * - top, fault copy with 0.1 um Metal2 openings
     - ``59ebe62``
     - 421 of 423
     - 421 of 421
     - 421
     - 842 (Metal2 spacing)
     - 1.0
     - fail
   * - engine, as handed off
     - ``59ebe62``
     - 360 of 360
     - 358 of 358
     - 358
     - 0
     - 0.0
     - fail

In the release 1.1 run every wire is a straight Metal2 stub from the port to the pin, 4243 um in
all, with no via. The
supply taps are checked for clearance only, since the chip's power grid and not its signal router
joins them.

In the top's timing sessions of the release 1.1 run, 465 drivers have no parasitics, and none of
them has a load. They are the 408 outputs of the top's spares, bits 8 to 11, 19 to 23 and 27 to 31
of each engine's ``res_data`` and one buffer's output. In the engine's sessions the 306 outputs of
its spares are the only drivers without parasitics.

.. list-table:: Worst slack of the netlist views, setup / hold (release 1.1 run, ``make views-check``, ns, estimates)
   :header-rows: 1

   * - level
     - corner
     - ``func``
     - ``shift``
     - ``capture``
     - ``mbist``
   * - ``cepheus_me``
     - slow
     - +0.079 / +0.241
     - +1.146 / +0.241
     - +1.146 / +0.241
     - +0.079 / +0.241
   * - ``cepheus_me``
     - typ
     - +1.063 / +0.113
     - +3.034 / +0.113
     - +3.034 / +0.113
     - +1.063 / +0.113
   * - ``cepheus_me``
     - fast
     - +1.632 / +0.018
     - +4.113 / +0.018
     - +4.113 / +0.018
     - +1.632 / +0.018
   * - ``me_engine``
     - slow
     - +0.267 / +0.284
     - +24.248 / +0.285
     - +24.248 / +0.284
     - +0.267 / +0.284
   * - ``me_engine``
     - typ
     - +1.642 / +0.151
     - +25.192 / +0.151
     - +25.192 / +0.151
     - +1.642 / +0.151
   * - ``me_engine``
     - fast
     - +2.192 / +0.081
     - +25.742 / +0.081
     - +25.742 / +0.081
     - +2.192 / +0.081

The engine's hand-off SDCs count its budgets from a register whose ``clk`` arrival in ``func`` is
1.44 to 1.59 ns at slow, 0.92 to 1.02 ns at typ and 0.62 to 0.69 ns at fast, early to late, in the
same run.

These figures were compared with the final stage's timing report of the same run, which times slow
and fast only.

.. list-table:: Setup slack, read-back against the final stage (release 1.1 run, ns)
   :header-rows: 1

   * - level
     - corner
     - ``func``
     - ``shift``
     - ``capture``
     - ``mbist``
   * - ``cepheus_me``
     - slow
     - +0.079 against +0.068
     - +1.146 against +1.770
     - +1.146 against +1.149
     - +0.079 against +0.088
   * - ``cepheus_me``
     - fast
     - +1.632 against +1.607
     - +4.113 against +4.415
     - +4.113 against +4.086
     - +1.632 against +1.610
   * - ``me_engine``
     - slow
     - +0.267 against +0.267
     - +24.248 against +24.294
     - +24.248 against +24.294
     - +0.267 against +0.267
   * - ``me_engine``
     - fast
     - +2.192 against +2.203
     - +25.742 against +25.753
     - +25.742 against +25.753
     - +2.192 against +2.203

At the engine the two agree in ``func`` and ``mbist`` at slow, and elsewhere the read-back finds
less setup, by 46 ps in ``shift`` and ``capture`` at slow and by 11 ps in every mode at fast. At the
top the read-back finds 11 ps more setup than the final stage in ``func`` at slow and 9 ps less in
``mbist``, and 22 to 25 ps more in both at fast. The final stage times the top's ``shift`` and
``capture`` differently, by 0.62 ns at slow, while the read-back gives both the same slack. The
read-back thus finds 0.62 ns less setup in ``shift`` at slow and 0.30 ns less at fast, and in
``capture`` 3 ps less at slow and 27 ps more at fast. Hold agrees at both levels, corners and modes.
These differences were not traced.

The fault cases below were run with the earlier read-back at commit ``38b91cd``, on copies
of the views in the build folder. They were not repeated in the release 1.1 run.

- The engine's LEF cut to its first 100,000 bytes stopped the three timing sessions of the top, the
  engine's LEF session and both GDS checks (``LEFPARS-1: the file ends too early``).
- The engine's slow SPEF cut short stopped its timing session with a syntax error. The same SPEF
  without one net's parasitics failed it with "1 loaded drivers have no parasitics".
- The top's slow Liberty cut short stopped the wrapper session with a syntax error.
- The scan chain script stopped on an engine database with one register's scan input cut ("chain
  0 ... reaches 0 scan inputs").

These were not read back or checked.

- The scan order files, beyond their chain lengths, which the scan shift check matches.
- The hand-off SDCs and Liberty in any timer but OpenROAD and the layout tool.
- The hand-off SDCs against the sign-off closer than 0.1 ns. In the release 1.1 run that
  comparison was made by hand after the run, not by ``make views-check`` (see Views by mode).
- The GDS against the kit's rules and the netlist, which the sign-off runs on the same layouts.
- The LEF's antenna figures.
- Routing to the top's ``VDD`` and ``VSS`` taps. Only their clearance is checked.
- The openings against the real layout beneath them, beyond the reasoning in Pin access.
- Pin access to the engine's LEF, which still covers its pins (see Pin access).
