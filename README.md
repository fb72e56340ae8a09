# Cepheus-ME

Cepheus-ME is the motion-vector refinement subsystem of a 1080p60-to-120 Hz frame-rate
converter, in IHP SG13G2 at 155 MHz. Four identical engine partitions (`me_engine`, each with
four 256x64 SRAMs) refine quarter-width stripes of 8x8 luma blocks by bilateral SAD over eight
candidates and their 3x3 quarter-pel neighborhoods. The top (`cepheus_me`, with four 256x32
SRAMs) splits the pixel stream, builds the candidates, merges the results into raster order and
decodes in-band configuration. The engine is signed off. The top is not: its VSS drop is open.

![cepheus_me routed: the four engines along the north, the top's band and SRAM pairs along the south](runs/cepheus_me_routed.png)

## Targets and results

Figures come from the sign-off runs at commit `2d5832e` (engine at `0a0841a`, whose layout is
unchanged since), recorded in `runs/signoff.csv`, and from the project's own scripts on the same
layouts, as marked. The engine gives SIGNOFF PASS. The top gives SIGNOFF FAIL on the VSS drop
alone, with the block-time goal open in `signoff/pending`. The run records are in `runs/`.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, every mode, slow and fast | 0 | engine +0.365 / +0.077 ns; top +0.198 / +0.074 ns (sign-off) | met |
| flat timing, top with the four engine netlists | 0 | setup +0.137 ns, hold +0.039 ns over every mode, slow at maximum and fast at minimum RC (`make flat-timing` at `c3a5d1e`) | met |
| block time at the built size (three lanes) | 260 cycles | 243 cycles (`+test=workload`) | met |
| block time, locked goal | 112 cycles | 243 cycles | open: the goal is the nine-lane figure, listed in `signoff/pending` |
| partition starting utilization | 62% | 62% at the floorplan (`make check-floorplan`) | met |
| top channels between engines | 25 um | 20.16, 19.68, 19.68 um | met |
| outline | 7 mm2 | 5.81 mm2 (3513.76 by 1654.06 um) | met |
| static IR drop, sign-off | engine 0.6%, top 1.0% at peak | engine 0.06%; top VDD met, VSS 1.47% at the east engine | open at the top, listed in `signoff/pending` |
| static IR drop, own grid check at 1.25 times peak | 2% per rail, summed over the levels | 1.15% VDD, 1.32% VSS (`make grid-check`) | met by the own model, which the sign-off's figure overrides |
| supply current density | 70% of the DC limit | 23.4% of that budget at the worst tap (`make grid-check`) | met |
| standard-cell idle power | 15% of full load | 11.6% (15.2 of 130.6 mW, gate-level activity, `make idle-power`) | met |
| bench on RTL and netlists | every run passes | 12 of 12 runs, RTL and gate level, both levels | met |
| coverage | 90% of lines and branches | engine 99.7% and 99.4%, top 99.5% and 98.6% | met |
| mutants | 85% of all, 70% of control | engine 28 of 30 and 16 of 20; top 28 of 30 and 19 of 20 (at `b166a00`, `runs/mutants.rst`) | met |
| final netlist equal to RTL | proof | both levels proved (`make equiv-me_engine equiv-cepheus_me`) | met |
| DRC and LVS | no marker, no mismatch | both levels clean (the top with the kit's main rules, as at a release) | met |
| scan shift through every chain, final netlists | all chains | 4 engine chains and all 24 top chains (`make scan-shift`) | met |
| memory BIST through the TAP, final netlists | no failure | engine and top pass (`make bist-netlist`) | met |
| four-state reset check | no unknown control output | pass (`make xcheck`) | met |
| resets run from random start states | every run passes, no RTL assertion fails | 8 of 8 (`make random-start` at `3f874d0`) | met |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan and its review table, the reference
model and its cases, the RTL of both levels, the testbench, constraints for the `func`, `shift`
and `mbist` modes, and the flow from synthesis to GDS at both levels: scan chains stitched by
location, clock trees, routing with antenna repair and fill, extraction at each corner, GDS, and
the hand-off views (`make views`: GDS, the engine's LEF and per-corner Liberty, netlists, SPEF of
each corner, SDC). The engine passes its whole sign-off. CI routes both levels.

RTL freeze: the RTL is frozen at commit `87267c6`. After it, an RTL change needs a reason from a
report, a review or a failing test.

Open: the top's VSS drop in sign-off (1.47% against 1.0%), which the engines' thin TopMetal1
straps cause, and the locked block-time goal, which is the nine-lane figure. The design is not
signed off. `make signoff` rebuilds both levels and runs the sign-off command and the own
scripts.

## Building

The tools are the IHP SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, NumPy
and Matplotlib (Debian's `python3-matplotlib`, for the drop maps of `make grid-report`), the
installed `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

    make all          # both levels from synthesis to GDS, and the routed pictures
    make model        # regenerate tests/cases from the reference model
    make ci           # the test command: everything CI runs

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs
changes. Runs repeat exactly at a fixed `NUM_THREADS` (4 by default).

| folder | contents |
|---|---|
| `doc/` | specification, plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for each level and mode, and the layout SDC |
| `flow/` | the Tcl flow, per level and stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks, the GDS merge and the pictures |
| `tools/` | tool invocations and their notes |
| `runs/` | run table, run records, sign-off figures, layout pictures |
