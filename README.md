# Cepheus-ME

Cepheus-ME is the motion-vector refinement subsystem of a 1080p60-to-120 Hz frame-rate
converter, in IHP SG13G2 at 155 MHz. Four identical engine partitions (`me_engine`, each with
four 256x64 SRAMs) refine quarter-width stripes of 8x8 luma blocks by bilateral SAD over eight
candidates and their 3x3 quarter-pel neighborhoods. The top (`cepheus_me`, with four 256x32
SRAMs) splits the pixel stream, builds the candidates, merges the results into raster order and
decodes in-band configuration.

Release 1.0 is commit `051188f`. From a fresh clone with an empty `build/`, one `make signoff`
gave SIGNOFF PASS at both levels, and every one of the project's own scripts passed, so the
design is signed off. `signoff/pending` is empty.

![cepheus_me routed: the four engines along the north, the top's band and SRAM pairs along the south](runs/cepheus_me_routed.png)

## Targets and results

Every figure below comes from the release run (`make signoff NUM_THREADS=4` at `051188f`, fresh
clone, empty build folder), as recorded in `runs/release.rst`, `runs/signoff.csv` and the
generated summaries under `runs/`.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, every mode, slow and fast (sign-off) | 0 | engine +0.531 / +0.093 ns; top +0.203 / +0.051 ns | met |
| flat timing, top with the four engine netlists, slow at maximum and fast at minimum RC | 0 | setup +0.044 ns, hold +0.014 ns over every mode and corner; across an engine edge +0.044 / +0.103 ns (`make flat-timing`) | met |
| block time at the built size (three lanes) | 260 cycles | 243 cycles (`+test=workload`) | met |
| partition starting utilization | 62% | 62% at the floorplan (`make check-floorplan`) | met |
| top channels between engines | 25 um | 20.16, 19.68, 19.68 um | met |
| outline | 7 mm2 | 5.81 mm2 (3513.76 by 1654.06 um) | met |
| die area at RTL freeze | engine 1,020,000 um2, top 5,830,000 um2 | engine 1,016,191 um2, top 5,811,970 um2 | met |
| static IR drop at peak, sign-off | engine 0.6%, top 1.0% | engine 0.051% VDD, 0.067% VSS; top 0.570% VDD, 0.776% VSS | met |
| static IR drop at 1.25 times peak, own grid model, both levels summed | 2% per rail | 1.145% VDD, 1.036% VSS at `u_engine3` (`make grid-report`, `runs/grid.rst`) | met |
| supply current density at 1.25 times peak | 70% of the DC limit | worst 4.27 mA/um, on a north tap's TopMetal2 strap: 26.7% of the limit (`runs/grid.rst`) | met |
| standard-cell idle power | 15% of full load | 11.6% (15.04 of 129.66 mW, gate-level activity, `make idle-power`, `runs/idle_power.rst`) | met |
| bench on RTL and netlists | every run passes | 12 of 12 runs on RTL, synthesized and final netlists, both levels | met |
| coverage | 90% of lines and branches | engine 99.7% and 99.4%, top 99.5% and 98.6% | met |
| mutants | 85% of all, 70% of control | engine 28 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | met |
| final netlist equal to RTL | proof | both levels proved by the sign-off and by the own proof (`make equiv-LEVEL-final`) | met |
| DRC and LVS | no marker, no mismatch | both levels clean (the top with the kit's main rules, as at a release) | met |
| scan shift through every chain, final netlists | all chains | 4 engine chains and all 24 top chains (`make scan-shift`) | met |
| memory BIST through the TAP, final netlists | no failure | all 20 SRAMs pass (`make bist-netlist`) | met |
| four-state reset check | no unknown control output | pass (`make xcheck`) | met |
| resets run from random start states | every run passes, no RTL assertion fails | 8 of 8 (`make random-start`) | met |
| hand-off views read back | every view | all read-backs pass (`make views-check`) | met |
| placed cells, four engines and the top | about 133,000 | 136,794 without fill, 2.9% over (`make sizing` on the release build) | near |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan and its review table, the reference
model and its cases, the RTL of both levels, the testbench, constraints for the `func`, `shift`
and `mbist` modes, the flow from synthesis to GDS at both levels (scan chains stitched by
location, clock trees, routing with antenna repair and fill, the top's timing ECO, extraction at
each corner, GDS) and the hand-off views of both levels (`make views`, listed in the integration
notes with the agreed pin orders). CI routes both levels.

RTL freeze: the RTL was frozen at commit `87267c6`. Two changes followed, each from a finding:
the TAP's instruction and `run` now update on the falling edge of `tck`, as IEEE 1149.1 asks, and
the BIST assertions no longer check while `rst_n` is low, where a random start state made them
fire without any fault of the RTL.

Open, and listed in the run records rather than in `signoff/pending`, since no target fails:

- The engine's clock insertion is 1.48 ns at slow against the planned 1.0 ns, and the SRAM clock
  leads are 0.14 to 0.37 ns against 0.4 ns. The plan's clock section gives the cause.
- The workload run is not the bench's highest-power run (the `edges` run draws 13.6% more). The
  1.25 times margin of the drop and density limits covers it, but sign-off takes the workload.
- The surviving mutants of the release run (top 5, 8, 25 and 97, engine 14, 90, 95, 96 and 109)
  change nothing at a port or TAP register, by the reasoning in the record Mutant survivors.
  Engine survivor 10 of that run is caught by the wrap case since `c2c279e`.
- The top's DRC runs the kit's main rules. The extra rules' first part had not ended after 21
  minutes and is not run.
- The hand-off SDCs give every port budget as a plain number at one corner, so a chip team needs
  no helper, but they match the sign-off's budgets only to 0.1 ns, since the sign-off extracts the
  layout itself. Each mode has its own SDC and Liberty at each corner, and the top's `shift` and
  `capture` views time the core on `tck`.

## Building

The tools are the IHP SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, NumPy
and Matplotlib (Debian's `python3-matplotlib`, for the drop maps of `make grid-report`), the
installed `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. On Debian the Python packages come with

    apt-get install python3-pytest python3-numpy python3-matplotlib

`make signoff` checks every command, Python package and kit folder that its steps use before its
first step, and stops with the list of what is missing (`make prerequisites` runs the check alone).

    make all          # both levels from synthesis to GDS, and the routed pictures
    make model        # regenerate tests/cases from the reference model
    make ci           # the test command: everything CI runs
    make views        # the hand-off views under build/views (make views-check reads them back)
    make signoff      # the release run: both levels rebuilt, the sign-off command and the own scripts
    make eco-metal-me_engine EDIT=FILE   # a metal-only fix that rewires spares, outside the build

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs
changes. Runs repeat exactly at a fixed `NUM_THREADS` (4 by default).

| folder | contents |
|---|---|
| `doc/` | specification, plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases, and example edits for the metal-only ECO stage |
| `constraints/` | SDC for each level and mode, and the layout SDC |
| `flow/` | the Tcl flow, per level and stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks, the GDS merge and the pictures |
| `tools/` | tool invocations and their notes |
| `runs/` | run table, run records, sign-off figures, layout pictures |
