Field open at the engine's ports
================================

An engine lost a fill group or candidate taken in the two cycles after the field-start write, and
then hung one result short. The case needs ``eng_active`` high before the write, which the engine's
port contract allows. Inside ``cepheus_me`` the top's first fill group reaches an engine 8 or more
cycles after the write and its first candidate 11 or more, so the block as built never lost a word.
The RTL was mended at ``6b620f5`` (changed under RTL freeze for the engine's field-open bench), and
both levels were laid out again (run 15).

Cause and mend
--------------

``me_engine_regs`` registers the write at the pins at edge E, sets ``field_start`` at E+1, and the
gated units act on it at E+2. There ``me_window_fill`` cleared ``group_valid`` and ``me_cand_gen``
reset the candidate queue, while ``fill_ready`` and ``cand_ready`` had stayed high, since they do
not wait for a start still on its way. A candidate taken at E+1, or a fill group taken at E+1 or
E+2, was dropped after the handshake had taken it.

We now hand the write itself to the core (``start_write``, one cycle ahead of ``field_start``). At
the start the fill unit keeps a group taken in that cycle or at the start's own edge, and drops only
one taken before the write. The candidate queue is emptied by moving its head to its tail, and the
word in the port register, which was taken after the write, goes in as usual. The start still
blocks the queue's pop and the fill's write request, so no later stage can hold a word of the new
field when it clears. The readies are unchanged.

Bench
-----

``tb/me_engine_open_tb.sv`` drives ``me_engine`` alone with one fixed field (``B`` = 3, ``R`` = 2,
440 fill groups, 32 candidates) under several field-open timings. Each run must take every word and
return six results without a 20,000-cycle stall, and the results must equal those of a baseline
whose streams start 20 cycles after the write. Where a case names the cycle of its first transfer,
one of its runs must land there. ``make field-open`` runs it in the simulator; it is also an extra
bench of the engine's sign-off configuration, so it counts for coverage and mutants.

.. list-table:: Field-open bench, frozen RTL against ``6b620f5`` (first transfer after the write E)
   :header-rows: 1

   * - case
     - first transfer
     - frozen RTL
     - mended
   * - baseline, ``eng_active`` early and streams late
     - E+20 to E+23
     - pass
     - pass
   * - ``cand_at_e1`` (``eng_active`` from E-3 and E-4)
     - candidate at E+1
     - 5 of 6 results, then no transfer
     - pass
   * - ``cand_at_e2``
     - candidate at E+2
     - pass
     - pass
   * - ``fill_at_e1``
     - fill group at E+1
     - 202 of 440 groups taken, no result
     - pass
   * - ``fill_at_e2``
     - fill group at E+2
     - hang in the E-4 run
     - pass
   * - ``active_at_e_fill_first`` (``eng_active`` first sampled at E)
     - fill group at E+2
     - hang
     - pass
   * - ``active_at_e_cand_first``
     - candidate at E+2
     - pass
     - pass
   * - ``active_late_1`` to ``_3`` (``eng_active`` 1 to 3 cycles after the write)
     - E+3 to E+6
     - pass
     - pass
   * - ``held_into_next_field`` (second field with ``eng_active`` held high)
     - candidate E+1, fill group E+2
     - second field hangs
     - pass

``make field-open-fault`` applies ``tests/cases/field_open/start_drops_words.patch``, the frozen
field start, to a copy of the RTL and found the fault (five cases fail). The top's bench passed
unchanged at both levels, with the block time at 243 cycles.

The bench compares the six chosen vectors, so a corrupted word shows only where it changes a
choice. In scratch copies one fill group and one candidate swapped between two places went unseen,
while three other corruptions were caught.

The release run's draw of the top left one new survivor, 91: ``fill_valid`` of ``u_engine3`` held
high in ``(fill_ready && fill_valid)`` of the fill register's field-start clear. The top offers an
engine its first fill group 8 or more cycles after the write, so its bench cannot reach it. The
field-open bench passed on the same mutation too, because it left the fill bus at the field's first
group while ``fill_valid`` was low, and a stray copy of that group is written where the real one
goes. With noise on the data inputs and ``fill_row_start`` low while valid is low, it still passed:
a stray group without the row-start flag is overwritten by the field's first group and leaves no
trace at the ports. After the release run the bench was changed to drive noise on ``fill_data``,
``cand_type`` and ``cand_data`` and to hold ``fill_row_start`` high while valid is low, all of which
the handshake leaves free. It then failed on the mutation in four cases (``active_early_streams_late``,
``cand_at_e1``, ``cand_at_e2`` and ``active_at_e_cand_first``, each a stall after one fill group),
still passed on the RTL in the simulator and in Verilator, and still failed on the frozen field
start (``make field-open-fault``). The case catches the mutation only where ``fill_ready`` is high
with no word offered in the field-start cycle, and the bench does not check that such a cycle
occurs. The top's draw does not count the engine's bench, so 91 stays a survivor there.

Engine layout
-------------

The first build of the mended RTL (``make all NUM_THREADS=4``) left one Metal2 spacing fault in the
engine (0.20 um against 0.21) between the stubs into ``u_next_odd``'s ``A_DOUT[56]`` and
``A_BM[56]``, and the reroute of the last violations, two rounds, could not open it.

The SRAMs' Metal2 pins lie 0.25 um apart along their pin edge. At ``u_prev_even`` and
``u_next_odd`` the last Metal2 track before that edge lay 0.26 um from it, so a wire on that track
came within 0.16 um of the pins. It could serve only as a jog of the pin in front of it, and the
jogs of neighbouring pins met end to end there. The router also warned at ``u_prev_even`` of pins
that no wire entered by half its width. ``u_prev_odd`` and ``u_next_even`` had 0.46 um there and
never a fault.

These were tried on the routed engine and not kept:

.. list-table::
   :header-rows: 1

   * - try
     - faults left
   * - the router called again from its wires
     - 1
   * - each of the two nets rerouted alone
     - 1
   * - both nets and every net with a pin within 5 um of the fault
     - 0 from the database after the reroute rounds, 1 in the flow before them
   * - the same within 10 and 20 um
     - 1
   * - within 5 um, with vias allowed inside Metal2 pins
     - 0 from the database after the rounds, 1 in the flow; 50 other vias then stood out of their pins

The floorplan now moves each macro away from the core's edge until its pin edge lies 0.46 um from
that track (``b30b0e9``): ``u_prev_even`` 0.28 um east and ``u_next_odd`` 0.28 um west, which leaves
both channels at 89.72 um. Both levels then routed with no fault.

The engine's sign-off on that layout then failed ``electrical`` at slow in every mode: the window
SRAM output ``u_next_even/A_DOUT[42]`` drove 67.52 fF against its 64 fF limit. The route stage
repairs slew and load on global-route estimates, and the router had led that net round the crowd in
the SRAM channel, about 400 um of wire for a 140 um span. An ECO stage after routing
(``flow/me_engine/eco.tcl``, ``8a1b533``) now extracts each corner, repairs slew and load once more
on those wires with a tenth in hand, repairs hold only where the extracted wires miss it, and
routes the changed nets again. On that layout it resized 4 cells and inserted 9 buffers, one of
them on the SRAM output.

The field-open RTL has 370,096 um2 of engine cells with scan flops at the floorplan, enough to cross
one site step of the core's sizing from release 1.3's width. The engine grew by 0.48 um and the top
by 1.92 um, which moved the top's south supply taps and pins by up to 1.44 um. The engine's core is
now held at its release 1.3 size (``6a28ac8``), where the cells take 62.3% of the free rows, so both
outlines, the pins and the supply taps are those of release 1.3.

Result
------

.. list-table:: Release 1.3 against release 1.4 (the release runs at ``9a9128c`` and ``f79e6f0``)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - engine setup / hold at sign-off
     - +0.594 / +0.091 ns
     - +0.607 / +0.083 ns
   * - top setup / hold at sign-off
     - +0.217 / +0.074 ns
     - +0.346 / +0.076 ns
   * - flat timing setup / hold
     - +0.093 / +0.029 ns
     - +0.239 / +0.000 ns
   * - engine cells, placed, SRAMs aside
     - 410,360 um2
     - 410,789 um2
   * - top cells, placed, macros aside
     - 763,402 um2
     - 765,960 um2
   * - die
     - 3513.76 x 1559.56 um
     - 3513.76 x 1559.56 um
   * - summed drop at 1.25 times peak, VDD / VSS
     - 1.008% / 1.224%
     - 1.238% / 0.874%
   * - idle power
     - 11.7%
     - 11.0%
   * - top hand-off port slacks against the sign-off, worst at slow
     - 132.3 ps
     - 120.0 ps
   * - block time at three lanes
     - 243 cycles
     - 243 cycles

The flat timing's hold minimum is at the fast corner and reads +0.000 ns on the flow's extraction,
where the top's own sign-off reads +0.076 ns. Both pass, but the margin there is thin.

Not run on this layout: ``make band-report``, ``make sizing``, and the fault targets other than the
equivalence faults and ``make field-open-fault``.
