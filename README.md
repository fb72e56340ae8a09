# Cepheus-ME

Cepheus-ME is the motion-vector refinement subsystem of a 1080p60-to-120 Hz frame-rate
converter, in IHP SG13G2 at 155 MHz. Four identical engine partitions (`me_engine`, each with
four 256x64 SRAMs) refine quarter-width stripes of 8x8 luma blocks by bilateral SAD over eight
candidates and their 3x3 quarter-pel neighborhoods. The top (`cepheus_me`, with four 256x32
SRAMs) splits the pixel stream, builds the candidates, merges the results into raster order and
decodes in-band configuration.

The main line builds release 1.2's function from its RTL: the decision unit holds the
center-first tie rule of the interface specification (section Cost), which release 1.2 added to
release 1.1's layout as a metal-only fix of the engine. Work toward release 1.3 is under way. It
lays both levels out anew and shortens the top's band toward the outline of about 2.3:1 that the
specification asks for. Its die-area goal (5,490,000 um2) is open in `signoff/pending`.

Every figure below is release 1.2's, from its release run at commit `e32434a`, which rebuilds
releases 1.1 and 1.2 with `make signoff` (`make signoff-1.1` there rebuilds release 1.1 alone, as
commit `f3791f9` does). Release 1.2 gave SIGNOFF PASS for `me_engine`, `cepheus_me` and the
engine's ECO configuration in four modes (`func`, `shift`, `capture` and `mbist`). Its top's ECO
configuration was SIGNOFF OPEN on one tool row, the frozen check, which stopped because the top's
final layout equalled its start byte for byte. Release 1.0 is commit `051188f`. `runs/release.rst`
keeps every release's record.

![cepheus_me routed: the four engines along the north, the top's band and SRAM pairs along the south](runs/cepheus_me_routed.png)

## Targets and results

The figures come from the release 1.2 run (`make -j4 signoff NUM_THREADS=4` at `e32434a`,
fresh clone, empty build folder), as recorded in `runs/release.rst`, `runs/signoff.csv` and the
generated summaries under `runs/`. The same run rebuilt release 1.1; where its figure differs, it
follows in brackets.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, every mode, slow and fast (sign-off) | 0 | engine +0.473 / +0.090 ns (1.1: +0.520 / +0.090); top +0.180 / +0.045 ns | met |
| scan capture timed, slow and fast (sign-off, mode `capture`) | 0 | engine +24.302 / +0.090 ns; top +1.249 / +0.045 ns | met |
| flat timing, top with the four engine netlists, slow at maximum and fast at minimum RC | 0 | setup +0.117 ns (1.1: +0.163), the engine's path through the fix on the layout tool's extraction; hold +0.018 ns over every mode and corner; `capture` +1.478 / +0.018 ns; across an engine edge +0.163 / +0.209 ns (`make flat-timing`) | met |
| metal-only fix of release 1.2 | no cell added, removed, resized or moved; base layers unchanged | 0, 0, 0 and 0; placement, base layers, pins, pin order, outline, ports, clock tree, Via3 and every layer above unchanged (engine's frozen check), five masks changed (Metal1 to Metal3, Via1, Via2, `make eco-layout` at `e32434a`); the top's DEF and netlist equal release 1.1's byte for byte (`make eco-top-frozen`, in place of the top's frozen check, a tool row) | met at the engine, own check at the top |
| engine views against release 1.1's, every mode and corner | 1 ps an arc | 716 arcs each, largest port arc change 0.14 ps; the clock's minimum period grows by up to 173 ps, printed and not held (`make eco-views-arcs` at `e32434a`) | met |
| flat picture with zero penalties and the left candidate cheapest | every block (0, 0) | release 1.2's RTL, synthesis and both final netlists pass; release 1.1's RTL fails at the first refined vector with (-1, -1) (`make eco-flat` and `make eco-flat-release11` at `e32434a`, sign-off bench and gatesim) | met |
| block time at the built size (three lanes) | 260 cycles | 243 cycles (`+test=workload`) | met |
| partition starting utilization | 62% | 62% at the floorplan (61.4% of the free rows, `make check-floorplan`) | met |
| top channels between engines | 25 um | 20.16, 19.68, 19.68 um | met |
| outline | 7 mm2 | 5.81 mm2 (3513.76 by 1654.06 um) | met |
| outline aspect ratio | about 2.3:1 | 2.12:1. The engines' 1:1.4 set the width and their height, and the band is sized for the top's cells at 50% density. 2.3:1 would need a 287 um band at 79% (plan, Outline and band height) | near |
| die area | engine 1,020,000 um2, top 5,490,000 um2 (5,830,000 up to release 1.2) | engine 1,016,191 um2, top 5,811,970 um2 | engine met, top open |
| static IR drop at peak, sign-off | engine 0.6%, top 1.0% | engine 0.058% VDD, 0.053% VSS; top 0.568% VDD, 0.773% VSS | met |
| static IR drop at 1.25 times peak, own grid model, both levels summed | 2% per rail | 1.213% VDD (1.1: 1.212%), 0.982% VSS at `u_engine3` (`make grid-report`, `runs/grid.rst`) | met |
| supply current density at 1.25 times peak | 70% of the DC limit | worst 4.26 mA/um, on a north tap's TopMetal2 strap (VSS): 26.6% of the limit (`runs/grid.rst`) | met |
| standard-cell idle power | 15% of full load | 11.7% (`make idle-power`, `runs/idle_power.rst`) | met |
| bench on RTL and netlists | every run passes | every run on RTL, synthesized and final netlists, both levels, with the flat and ties cases and the expected results of the patched model | met |
| coverage | 90% of lines and branches | engine 99.7% and 99.4%, top 99.5% and 98.6% | met |
| mutants | 85% of all, 70% of control | engine 29 of 30 and 16 of 20, top 28 of 30 and 19 of 20 (1.1: 27 of 30) | met |
| final netlist equal to RTL | proof | both levels proved against the patched RTL by the sign-off and by the own proof (`make equiv-final-LEVEL`) | met |
| DRC and LVS | no marker, no mismatch | both levels clean with the kit's main rules; the top's GDS also with the kit's extra rules on the release build, outside `make signoff` (`make drc-extra`, 34 minutes, engines as black boxes, `runs/drc_extra.rst`) | met |
| scan shift through every chain, final netlists | all chains | 4 engine chains and all 24 top chains (`make scan-shift`) | met |
| scan capture, final netlists | every register takes its D, or keeps its load behind a closed gate | 80 patterns and a reset pattern, no mismatch at either level; a scan enable tied high is found (`make scan-shift`, `make scan-shift-fault`) | met |
| memory BIST through the TAP, final netlists | no failure | all 20 SRAMs pass (`make bist-netlist`) | met |
| four-state reset check | no unknown control output | pass (`make xcheck`) | met |
| resets run from random start states | every run passes, no RTL assertion fails | 8 of 8 (`make random-start`) | met |
| hand-off views read back | every view | every read-back passes, the plain-number SDCs of four modes within 0.05 ps of the helper's budgets and within 0.1 ns of the sign-off's own port slacks (worst 92.6 ps) (`make views-check`, `make views-ports`) | met |
| top pins reachable from outside its LEF | every pin | 421 of 421 routed from a wrapper, no violation, every pin clear of the obstruction by its layer's widest spacing | met |
| spare cells for metal-only fixes | about 1 to 2% of each level's cells | 288 in each engine, 8 of them used by release 1.2 (104, 96 and 80 left in its three regions), 384 at the top (about 1%) | met |
| placed cells, four engines and the top | about 133,000 | 137,820 without fill, spares and their ties included, 3.6% over | near |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan and its review table, the reference
model and its cases (`tests/cases/center_first`), the RTL of both levels with the center-first tie
rule, the testbench, constraints for the `func`, `shift`, `capture` and `mbist` modes, the flow
from synthesis to GDS at both levels (scan chains stitched by location, spare bundles, clock trees,
hold repaired in all four modes at once, routing with antenna repair and fill, the top's timing
ECO, extraction at each corner, GDS), the metal-only ECO stage (`make eco-metal-LEVEL EDIT=FILE`),
and the hand-off views of both levels (`make views`, listed in the integration notes with the pin
orders, the views of each mode and the spares). CI routes both levels and runs the ECO stage's
example edit on the routed engine and the edit that it must refuse.

RTL freeze: the RTL was frozen at commit `87267c6`. Two changes followed in release 1.0, each from
a finding: the TAP's instruction and `run` now update on the falling edge of `tck`, as IEEE 1149.1
asks, and the BIST assertions no longer check while `rst_n` is low. Release 1.1 changes no RTL.
Release 1.2 changed the decision unit's tie order by a patch applied to a copy of release 1.1's
RTL, and the main line now holds that change (design review, SR-5).

Open in `signoff/pending`:

- `cepheus_me:goals:die_area_um2`: the outline is 3513.76 by 1654.06 um (2.12:1, 5.81 mm2)
  against 5,490,000 um2, which an outline of 2.25:1 at today's width gives. The band is sized for
  the top's cells at 50% of its free rows.

Open, and listed in the run records rather than in `signoff/pending`, since no check fails (the
figures are release 1.2's):

- The engine's worst path in release 1.2 ran through the fix: +0.473 ns at sign-off, +0.117 ns on
  the layout tool's extraction, which flat timing uses.
- The engine's clock insertion is 1.50 ns at slow against the planned 1.0 ns. The SRAM clock
  leads, measured on release 1.0 at 0.14 to 0.37 ns, fall short of the planned 0.4 ns. The plan's
  clock section gives the cause.
- Each north tap carries 33.8% to 38.1% of its rail at 1.25 times peak (`runs/grid.rst`), against
  the 30% share each tap's straps were sized for. The worst density there is 26.6% of the DC
  limit.
- The workload run is not the bench's highest-power run (the `edges` run draws 13.6% more). The
  1.25 times margin of the drop and density limits covers it, but sign-off takes the workload.
- The surviving mutants of the release run (release 1.2: top 5, 8 and 97, engine 14, 90, 95, 96
  and 109; release 1.1 also top 25) change nothing at a port or TAP register, by the reasoning in
  the record Mutant survivors.
- The release configurations run the kit's main DRC rules at the top; the extra rules run outside
  `make signoff` (`make drc-extra`), with the engines as black boxes there.
- The hand-off SDCs match the helper's budgets within 0.05 ps on the project's own extraction, and the
  sign-off's own port slacks within 0.1 ns only, because the sign-off extracts the layout itself.
  The top's views carry none of its path exceptions.
- The scan capture check compares every register, but 3,818 of the top's and 138 of the engine's
  registers sit behind clock gates that no random load opens, so their D paths are not compared
  (record Scan capture).
- The LEF's pin openings leave out the layout's own metal inside them. That is safe while no other
  wire fits into an opening, which the abstract step checks. The engine's LEF stays covered, as it
  is handed off for reference only.

## Building

The tools are the IHP SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, NumPy
and Matplotlib (Debian's `python3-matplotlib`, for the drop maps of `make grid-report`), the
installed `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. On Debian the Python packages come with

    apt-get install python3-pytest python3-numpy python3-matplotlib

`make signoff` checks every command, Python package and kit folder that its steps use before its
first step, and stops with the list of what is missing (`make prerequisites` runs the check alone).

    make all          # both levels from synthesis to GDS, and the routed pictures
    make model        # regenerate tests/cases/center_first from the reference model
    make ci           # the test command: everything CI runs
    make views        # the hand-off views under build/views (make views-check reads them back)
    make signoff      # the release run: both levels, both sign-offs, the own scripts
    make drc-extra    # the kit's extra DRC rules on the top's GDS, outside make signoff
    make eco-metal-me_engine EDIT=FILE   # a metal-only fix that rewires spares, outside the build

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs
changes. Runs repeat exactly at a fixed `NUM_THREADS` (4 by default), and `make -j4` only runs
independent steps side by side, such as the views' single-threaded timing sessions.

| folder | contents |
|---|---|
| `doc/` | specification, plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`center_first/`), and example edits for the metal-only ECO stage |
| `designs/` | the design descriptions that the sign-off configurations read |
| `constraints/` | SDC for each level and mode, and the layout SDC |
| `flow/` | the Tcl flow, per level and stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks, the GDS merge and the pictures |
| `tools/` | tool invocations and their notes |
| `runs/` | run table, run records, sign-off figures, layout pictures |
