Grid report and idle parts
==========================

``make grid-report`` was added, which puts the own grid model, the sign-off's drop per level, the
tap currents, the densities and a drop map per rail into one summary, and the idle run was split into
its blanking, bypass and open-field parts. The summaries are generated: ``runs/grid_before.rst``
(layout of ``ad4dd31``), ``runs/grid.rst`` and ``runs/idle_power.rst``. This record gives what they
leave out: the sign-off runs behind them, the fault runs and what was found on the way.

Grid, before and now
--------------------

The before maps come from the routed layout of ``ad4dd31`` as cached, with its final databases
held by ``-o`` so that the flow did not rebuild them, and ``LAYOUT_ONLY=1`` (no sign-off run on that
layout). The current report is on the layout of ``2bde541`` (TAP change only), after
``signoff run signoff/me_engine.toml -j 3`` (whole run, SIGNOFF PASS, 20.5 min) and
``signoff run signoff/cepheus_me.toml --only power,ir -j 3``.

.. list-table:: Static drop, own model at 1.25 times peak and sign-off at peak, % of 1.2 V
   :header-rows: 1

   * - figure
     - ``ad4dd31``
     - ``2bde541``
     - limit
   * - own model, VDD sum at ``u_engine3``
     - 1.148
     - 1.148
     - 2.0
   * - own model, VSS sum at ``u_engine3``
     - 1.322
     - 1.323
     - 2.0
   * - sign-off, top VDD
     - not run
     - 0.898
     - 1.0
   * - sign-off, top VSS (17.7 mV at the center of ``u_engine3``)
     - not run
     - 1.472
     - 1.0
   * - sign-off, engine VDD / VSS
     - not run
     - 0.049 / 0.063
     - 0.6
   * - worst tap, % of the TopMetal2 DC limit
     - 23.4
     - 23.4
     - 70
   * - worst layer, % of its DC limit (top TopMetal1, VSS)
     - 34.1
     - 34.0
     - 70

Nothing in the grid changed between the two layouts, and the sums at the engines agree to the
third digit. The top cells' own drop moved with the new placement (VSS 0.697% to 0.599%). The top's
VSS drop in sign-off stays open.

The own model and the sign-off disagree at the same node. The own solve puts the top's VSS drop at
the center of ``u_engine3`` at 0.831% at peak (1.039% at 1.25 times), where the sign-off gives
1.472%. For VDD the two give 0.723% and 0.898%. The kit's and the platform's technology LEF give
the same sheet resistances. The sign-off's power is 231.6 mW against the own workload's 215.9 mW, which
explains 7% of the gap and not the rest. The cause was not found. The own model's 2% sum passes
while the sign-off's share fails, so the sign-off figure governs.

A partial engine run does not serve the top's ir check. After
``signoff run signoff/me_engine.toml --only ir``, the top's run counted the engines with no power
(28.9 mW in all) and gave a VSS drop of 0.127%. The report therefore asks for the top's
``power_mw`` to hold four engines of the engine run's ``power_mw``, and fails the line otherwise.

Idle parts
----------

The idle run already covers both idle states, so the testbench was not changed. It holds the
three streams for 300 cycles after field 0 drains (blanking), then sends field 1 bypassed with
configuration writes before and after it. The temporal stream reaches field 2's mark first, so
field 2 opens 294 cycles before its first pixel beat, while the pixel stream is still blank.

.. list-table:: Standard cells, ``make idle-power`` at ``a7d07d9``
   :header-rows: 1

   * - part
     - cycles
     - mW
     - of the workload
     - root gates
   * - blanking, streams held
     - 313
     - 7.03
     - 5.4%
     - stopped after the first 2 (top) and 4 (engine) cycles, 0.64% and 1.28%
   * - bypassed field
     - 1926
     - 9.46
     - 7.2%
     - stopped (0.00%)
   * - field 2 open, pixels blank
     - 294
     - 64.70
     - 49.5%
     - running (99.5% top, 98.8% engine)
   * - whole idle window
     - 2533
     - 15.56
     - 11.9%
     - running 11.6% of the window

In the open part the clock tree takes 36.9 mW and the registers' internal power 27.2 mW, since the
roots are open and 149 of the engine's 188 leaf gates are stopped. The ratio of 11.9% passes, but it
rests on the share of that part. A source whose temporal stream runs ahead by a whole vertical
blanking would keep the engines clocked through it at about half of full power. The roots follow the
field open on the temporal stream as the specification asks, so this is a weakness of the
specification's idle rule, not of the RTL.

Peak case
---------

``doc/plan.rst`` now states what the workload case holds. It is noise-textured and high-motion,
but it is not the highest-power run of the bench. Over each run's first to last vector, on the same
final netlists (``make build/cepheus_me/power/CASE.rpt``):

.. list-table::
   :header-rows: 1

   * - run
     - picture
     - total (mW)
     - standard cells (mW)
   * - ``workload``
     - ``B`` = 8, ``R`` = 4, two fields
     - 215.9
     - 130.8
   * - ``integer``
     - ``B`` = 8, ``R`` = 3, one field, sharper texture
     - 228.8
     - 139.1
   * - ``straddle``
     - ``B`` = 8, ``R`` = 3, one field, sharper texture
     - 227.8
     - 138.1
   * - ``edges``
     - ``B`` = 8 then 60, ``R`` = 4 then 3, motion (-58, 27)
     - 245.3
     - 139.1

The ``edges`` run, the only one at the 1080p stripe width, draws 13.6% more than the workload,
mostly in the SRAMs. The grid's 1.25 times the workload (269.9 mW) still covers it, but the peak
that the budgets name is low by that much. The case was not changed.

Fault runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make grid-check SKIP_TAP=3``
     - GRID FAIL from the engine solve's verdict, make exits 2
   * - ``make grid-report SKIP_TAP=3 GRID_RECORD=build/grid_faults/skip_tap``
     - GRID REPORT FAIL: the north tap of each rail left out, the top's drop to every engine over
       1.25% on both rails, the remaining north VDD tap at 54.0% of the rail
   * - ``make grid-report SIGNOFF_OUT=build/grid_faults/no_signoff GRID_RECORD=build/grid_faults/not_run``
     - GRID REPORT FAIL: every sign-off line "not run"
   * - ``make clock-gates-fault``
     - FAULT FOUND root_stuck: 39 engine leaves toggling under a root with no toggles, exit 1

Not checked
-----------

- The density of the engines' TopMetal1 pin straps as the top feeds them. The top's solve loads
  each engine at one node and skips pieces on macro pins (one on VSS), and the engine's solve feeds
  from the landing points, so neither carries the current that the sign-off sees running down
  those straps to the engine centers.
- Via currents against the per-cut limits.
- The 1% threshold for a stopped gate. The blanking part starts at the last vector, and the engine
  root runs for 4 more cycles, which puts it at 1.28%.
- Glitch power and other corners than typical.
