Checks across the levels
========================

The routed top ``cepheus_me`` holds four ``me_engine`` copies as abstracts, so three targets are
measured by the project's own checks on the final databases of both levels: flat timing across the
hierarchy, the power grid with the engines in it, and the standard-cell idle power. Every figure
below comes from the final databases that ``make build/cepheus_me/final.gds NUM_THREADS=3`` built
from commit ``fa5fc28`` (about 10 minutes). The check scripts came later and change no design input.

.. list-table::
   :header-rows: 1

   * - target
     - scripts
     - run time
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl``
     - 63 to 78 s
   * - ``make idle-power``
     - ``tools/gate_activity.sh``, ``scripts/power/``, ``scripts/activity_power.tcl``,
       ``scripts/idle_power.tcl``
     - 1 min 45 s from no activity (gate runs of 13 and 62 s)
   * - ``make grid-check``
     - ``scripts/grid_common.tcl``, ``grid_top.tcl``, ``grid_engine.tcl``
     - 13 s once the workload's power exists

Flat timing
-----------

Both final netlists are linked with the hierarchy kept, the top's parasitics are read and the
engine's own are read for each copy with ``read_spef -path``. Every mode is timed with its sign-off
SDC at slow and fast.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - TNS
   * - func
     - slow / fast
     - +0.007 / +1.802
     - +0.224 / +0.072
     - 0
   * - shift
     - slow / fast
     - +2.348 / +4.684
     - +0.194 / +0.069
     - 0
   * - mbist
     - slow / fast
     - +0.007 / +1.802
     - +0.224 / +0.072
     - 0

The worst setup path at slow runs from the port ``tvec_data[30]``, with its 3.2 ns input delay,
into ``u_cfg_decoder.phase[1]``. Each mode has 12 unconstrained endpoints, all input bits that
drive nothing (``cvec_data[31:24]``, ``tvec_data[26:24]``, ``pix_sof``). They are counted and not
failed. Every other unconstrained endpoint would fail the check.

Clock arrival of ``clk`` in func, mean of early and late (ns):

.. list-table::
   :header-rows: 1

   * - registers
     - slow, mean (spread)
     - fast, mean (spread)
   * - top
     - 2.902 (0.182)
     - 1.262 (0.144)
   * - each engine
     - 2.751 to 2.778 (0.160)
     - 1.185 to 1.228 (0.080)
   * - top, engine-facing
     - 2.898 (0.169)
     - 1.265 (0.115)
   * - engines, at the ports
     - 2.743 (0.168)
     - 1.194 (0.113)

The engines' port registers are clocked 0.155 ns (slow) and 0.071 ns (fast) before the top's
registers that face them. On the 2,424 paths into the engines the capture clock is 0.028 to
0.278 ns early at slow, and on the 456 paths out of them 0.069 to 0.220 ns late. The engine SRAMs
are clocked 0.75 ns (slow) and 0.31 ns (fast) before the engine registers, where the plan asks for
about 0.4 ns.

Idle power
----------

The testbench runs on both final netlists in the simulator, with the kit's cell and SRAM models and
no delays. Each run's window is found in an RTL run: the workload from its first to its last
refined vector (6.627 to 135.756 us), idle from the last vector of field 0 to the start of field 2
(21.791 to 38.129 us), which covers both blankings and the bypassed field. The gate run stops at
the window's end and must repeat every stream transfer of the RTL run at the same time (257 for the
workload, 34 for idle). Its SAIF holds nets, so ``scripts/power/saif_pins.py`` gives each net's
activity to its cell pins, and all 532,980 cell pins are annotated. Power is taken at the typical
corner.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - SRAMs (mW)
   * - workload
     - 138.153
     - 85.024
   * - idle
     - 15.430
     - 0.008

The idle ratio is 11.2%, against 15%, so the check passes. The top's own cells idle at 23.9% of
their workload power and each engine at 7.5%.

Power grid
----------

The top's routed grid is solved per rail with the five TopMetal2 taps as the only sources. The
top's cells take the workload's activity and each engine is one load of its flat power
(47.9 to 48.4 mW, SRAMs included). Every engine copy is then solved on its own routed grid, from
the points where the top's TopMetal2 straps land on its TopMetal1 pins (551 to 570 points). The
engine's drop is added to the top's drop at that engine, and the top's cells are held to the full
2%. Drop and current are linear in the load, so the grid is solved at the peak of 223.2 mW and the
figures are scaled by 1.25.

.. list-table:: Static drop at 1.25 times peak, % of 1.2 V
   :header-rows: 1

   * - rail
     - top cells
     - top at engines
     - engine's own
     - sum at engines
   * - VDD
     - 0.983
     - 1.361 to 1.518
     - 0.267
     - 1.628 to 1.785
   * - VSS
     - 0.999
     - 1.636 to 1.926
     - 0.414
     - 2.050 to 2.340

.. list-table:: Taps at 1.25 times peak
   :header-rows: 1

   * - rail
     - south taps, share of the rail
     - north taps, share of the rail
     - highest density, of the TopMetal2 limit
   * - VDD
     - 8.7, 10.1, 11.8%
     - 34.5, 34.9%
     - 6.24 mA/um, 39.0%
   * - VSS
     - 11.3, 12.2, 13.7%
     - 29.8, 33.0%
     - 5.91 mA/um, 36.9%

The highest layer densities are 34.9% of the limit on the top's Metal5 and 29.9% on its TopMetal1,
and under 9% everywhere in the engines. Current density passes. The drop does not: the top's share
at every engine is over its 1.25% on both rails, and the sum at the engines is over 2% on VSS.

The engine current reaches the die through the north taps. They carry 30 to 35% of the rail each,
more than the 30% that DR-9 sized them for, while the south taps carry 9 to 14%. The solver also
draws each engine's whole current at one node near its center, which then flows along the engine's
TopMetal1 pins from the landing vias to that node. That stretch is counted again in the engine's
own drop, so the top's share is an upper bound. A rough estimate of the detour (up to 20 mA on one
4 um strap over some 60 um) is 0.5% of the supply, which could bring VDD under its budget but not
clearly VSS. The check is left failing until the engine load is spread over its landing points or
the north taps take less of the current.

The taps were sized from an estimated peak of 0.45 W in ``flow/cepheus_me/pdn.tcl``. The measured
peak is 223 mW, so the density limit leaves room for narrower taps, not for the drop.

Failing inputs
--------------

Each check was run once on a bad input through its make target and exited non-zero.

.. list-table::
   :header-rows: 1

   * - check and input
     - good input
     - bad input
   * - ``make flat-timing CLOCK_PERIOD=6.0``
     - setup WNS +0.007 ns, pass
     - setup WNS -0.443 ns, TNS -2.630 ns in func and mbist at slow, fail
   * - ``make grid-check SKIP_TAP=3`` (one north tap of each rail out)
     - VSS 2.340% at ``u_engine0``, fail
     - VDD 3.003%, VSS 3.437%, the remaining north VDD tap at 56.5% of the rail, fail
   * - ``make idle-power`` with ``IDLE_POWER`` and ``WORKLOAD_POWER`` swapped
     - 11.2%, pass
     - 895.4%, fail

Notes and what was not checked
------------------------------

- The first flat run read the parasitics before the scenes were defined, which annotated only the
  first scene. It showed hold misses of up to -0.575 ns (shift, slow) that were artefacts, since
  the other scenes had no wires. The script now defines every scene first. It has no check of its
  own that every scene is annotated.
- The flow's stage reports time only the first scene (func, slow), so their hold figure is not the
  fast corner's.
- Both corners take the same extraction, from the platform's single set of rules. Sign-off uses
  maximum and minimum RC, and the slow setup margin of 7 ps may not hold there.
- Clock arrivals are given for func alone.
- The gate runs have no delays, so glitch power is left out of both runs. The bench's own end
  checks are not reached in a windowed run, and the transfers are compared with the RTL run
  instead. Only the typical corner was taken for power.
- Via currents are not checked against the per-cut limits. One TopMetal1 piece on a macro pin of
  the top's VSS had no special wire to give its width and was skipped.
