# Cepheus-ME

Cepheus-ME is the motion-vector refinement subsystem of a 1080p60-to-120 Hz frame-rate
converter, in IHP SG13G2 at 155 MHz. Four identical engine partitions (`me_engine`, each with
four 256x64 SRAMs) refine quarter-width stripes of 8x8 luma blocks by bilateral SAD over eight
candidates and their 3x3 quarter-pel neighborhoods. The top (`cepheus_me`, with four 256x32
SRAMs) splits the pixel stream, builds the candidates, merges the results into raster order and
decodes in-band configuration.

Release 1.4 is commit `f79e6f0`. It mends the engine's field start, which dropped a fill group
or candidate taken in the two cycles after the field-start write (the interface specification's
engine port table now states the contract), and lays both levels out anew at release 1.3's
outline, 3513.76 by 1559.56 um (2.25:1, 5.48 mm2), with the same pins and supply taps. From a fresh
clone with an empty `build/`, one `make signoff` gave SIGNOFF PASS for `me_engine` and `cepheus_me`
in four modes (`func`, `shift`, `capture` and `mbist`), slow and fast, and every own script passed
but one, whose miss is listed in `signoff/pending` (below). The release needs no ECO script.
Repeated at `d5f2bed` on a machine without Matplotlib and pytest, `make signoff` installed them
and gave the same verdicts and figures.

Releases 1.0 to 1.3 rebuild from commits `051188f`, `f3791f9`, `e32434a` and `9a9128c` (`make
signoff` there); release 1.2's metal-only fix and its scripts run at `e32434a`. `runs/release.rst`
keeps every release's record, `runs/field_open.rst` the field-start fault and this layout, and
`runs/band.rst` the measurement behind the band.

![cepheus_me routed: the four engines along the north, the top's band and SRAM pairs along the south](runs/cepheus_me_routed.png)

## Targets and results

Every figure below comes from the release 1.4 run (`make -j4 signoff NUM_THREADS=4` at `f79e6f0`,
fresh clone, empty build folder), as recorded in `runs/release.rst`, `runs/signoff.csv` and the
generated summaries under `runs/`, unless the row names another run.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, every mode, slow and fast (sign-off) | 0 | engine +0.607 / +0.083 ns; top +0.346 / +0.076 ns | met |
| scan capture timed, slow and fast (sign-off, mode `capture`) | 0 | engine +24.407 / +0.083 ns; top +1.498 / +0.076 ns | met |
| flat timing, top with the four engine netlists, slow at maximum and fast at minimum RC | 0 | setup +0.239 ns, hold +0.000 ns over every mode and corner; `capture` +1.659 / +0.000 ns; across an engine edge +0.470 / +0.188 ns (`make flat-timing`) | met |
| outline aspect ratio | about 2.3:1 | 2.25:1 (3513.76 by 1559.56 um); 2.3:1 would need a 287 um band with the top's cells at about 80% of its rows (plan, Outline and band height) | met at the goal's bound |
| die area | engine 1,020,000 um2, top 5,490,000 um2 | engine 1,016,191 um2, top 5,479,908 um2 | met |
| outline | 7 mm2 | 5.48 mm2 | met |
| block time at the built size (three lanes) | 260 cycles | 243 cycles (`+test=workload`) | met |
| partition starting utilization | 62% | 62.3% of the core outside the macros and halos at the floorplan, 61.7% of the free rows (`make check-floorplan`) | met |
| top channels between engines | 25 um | 20.16, 19.68, 19.68 um | met |
| static IR drop at peak, sign-off | engine 0.6%, top 1.0% | engine 0.071% VDD, 0.063% VSS; top 0.617% VDD, 0.670% VSS | met |
| static IR drop at 1.25 times peak, own grid model, both levels summed | 2% per rail | 1.238% VDD, 0.874% VSS at `u_engine3` (`make grid-report`, `runs/grid.rst`) | met |
| supply current density at 1.25 times peak | 70% of the DC limit | worst 4.24 mA/um, on a north tap's TopMetal2 strap (VSS): 26.5% of the limit | met |
| standard-cell idle power | 15% of full load | 11.0% (`make idle-power`, `runs/idle_power.rst`) | met |
| bench on RTL and netlists | every run passes | the twelve runs of `tb/runs.txt` on RTL, synthesized and final netlists, both levels; the engine's field-open bench on RTL (`make field-open`) | met |
| coverage | 90% of lines and branches | engine 99.7% and 99.4% (99.6% and 99.0% by the top's bench alone), top 99.5% and 98.5% | met |
| mutants | 85% of all, 70% of control | engine 29 of 30 and 16 of 20, top 28 of 30 and 18 of 20 | met |
| final netlist equal to RTL | proof | both levels proved by the sign-off and by the own proof (`make equiv-final-LEVEL`) | met |
| DRC and LVS | no marker, no mismatch | both levels clean with the kit's main rules; the top's GDS also with the kit's extra rules, outside `make signoff` (`make drc-extra` on the same layout, 33 minutes, engines and SRAMs as black boxes, `runs/drc_extra.rst`) | met |
| scan shift through every chain, final netlists | all chains | 4 engine chains and all 24 top chains (`make scan-shift`) | met |
| scan capture, final netlists | every register takes its D, or keeps its load behind a closed gate | 80 patterns and a reset pattern, no mismatch at either level | met |
| memory BIST through the TAP, final netlists | no failure | all 20 SRAMs pass (`make bist-netlist`) | met |
| four-state reset check | no unknown control output | pass (`make xcheck`) | met |
| resets run from random start states | every run passes, no RTL assertion fails | 8 of 8 (`make random-start`) | met |
| hand-off views read back | every view | every read-back passes; the plain-number SDCs of four modes within 0.05 ps of the session that wrote them; against the sign-off's own port slacks the engine is within 36.5 ps, the top up to 120.0 ps (`make views-check`, `make views-ports`) | listed miss at the top |
| top pins reachable from outside its LEF | every pin | 421 of 421 routed from a wrapper, no violation | met |
| spare cells for metal-only fixes | about 1 to 2% of each level's cells | 288 in each engine, 384 at the top | met |
| placed cells, four engines and the top | about 133,000 | 138,726 without fill, spares and their ties included, 4.3% over (`make sizing` on the build of `999f8f0`) | near |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan and its review table, the reference
model and its cases (`tests/cases/center_first`), the RTL of both levels with the center-first tie
rule and the engine's field start that keeps the words taken after its write, the top-level
testbench and the engine's field-open bench (`make field-open`), constraints for the `func`, `shift`, `capture` and `mbist` modes, the flow
from synthesis to GDS at both levels (the top's band from the 2.25:1 outline, scan chains stitched
by location, spare bundles, clock trees, hold repaired in all four modes at once, routing with
antenna repair and fill, the engine's load ECO and the top's timing ECO on extracted wires,
extraction at each corner, GDS), the metal-only ECO stage (`make eco-metal-LEVEL EDIT=FILE`), the band measurement
(`make band-report`), and the hand-off views of both levels (`make views`, listed in the
integration notes with the pin orders, the views of each mode and the spares). CI routes both
levels and runs the ECO stage's example edit on the routed engine and the edit that it must refuse.

RTL freeze: the RTL was frozen at commit `87267c6`. Two changes followed in release 1.0, each from
a finding: the TAP's instruction and `run` now update on the falling edge of `tck`, as IEEE 1149.1
asks, and the BIST assertions no longer check while `rst_n` is low. Release 1.1 changes no RTL.
Release 1.2 changed the decision unit's tie order by a patch applied to a copy of release 1.1's
RTL, and the main line holds that change from release 1.3 (design review, SR-5). Release 1.4 changes
the engine's field start (`6b620f5`) for the engine's field-open bench, which failed on the frozen
RTL: a fill group or candidate taken in the two cycles after the field-start write was dropped
(`runs/field_open.rst`).

Open in `signoff/pending`:

- `views_ports_cepheus_me`, an own check: the top's hand-off SDCs give port slacks up to 120.0 ps
  below the sign-off's own at slow (81.2 ps at typ, 57.4 ps at fast), against the comparison's
  100 ps tolerance. The 76 endpoints over it are all at slow, at the TAP's registers (fed by `tms`,
  `tdi` and `trst_n`), the reset synchronizer and the engines' reset pins, and the stream splitter's
  read pointer. The 1 ps comparison with the session that wrote the SDCs passes at every port.
  Release 1.3's worst was 132.3 ps and release 1.2's 92.6 ps. The tolerance was kept. On release
  1.3's `pix_data[244]` the data path agreed within 0.01 ns, so the gap lies in the clock arrivals
  that the two extractions give the budget's reference register and the pin-stage register. The
  flow's extraction reads 8% more clock-net capacitance than the sign-off's (`runs/corner_parasitics.rst`).

Open, and listed in the run records rather than in `signoff/pending`, since no check fails:

- The band's rows were 88.4% full when routed at release 1.3, fill aside (not measured again). The port path from `pix_valid` into the
  stream splitter's pin-stage clock gate keeps +0.45 ns on the flow's extraction, less than one
  delay cell at slow, and hold repair may put delay on its shared trunk (`runs/band.rst`, The 60%
  band's miss at sign-off). Nothing in the flow holds that delay off the trunk.
- The engine's clock insertion is 1.48 ns at slow against the planned 1.0 ns. No hold buffer of
  the top sits between registers more than 0.5 ns apart in latency, so a faster engine tree would
  not save hold buffers (plan, Clocks and modes).
- Each north tap carries 33.6% to 38.0% of its rail at 1.25 times peak (`runs/grid.rst`). The taps
  are now sized from those shares, and the 20 um floor that the engines' drop needs still binds.
- The workload run is not the bench's highest-power run (the `edges` run drew 13.6% more on
  release 1.1). The 1.25 times margin of the drop and density limits covers it, but sign-off takes
  the workload.
- The surviving mutants of the release run: top 5, 8 and 97 and engine 14, 90, 95, 96 and 109, as in
  release 1.3, change nothing at a port or TAP register, by the reasoning in the record Mutant
  survivors. Top 91 is new: `fill_valid` held high in the engine's field-start clear of its fill
  register. The top's bench cannot reach it, since the top never offers an engine a fill group
  that early. The engine's field-open bench did not catch the same mutation in the release run
  either. It now drives noise on the data inputs while valid is low, with `fill_row_start` high,
  and catches it in four cases (`runs/field_open.rst`, Bench). The top's draw does not count that
  bench.
- The release configurations run the kit's main DRC rules at the top; the extra rules run outside
  `make signoff` (`make drc-extra`), with the engines as black boxes there.
- The top's views carry none of its path exceptions.
- The scan capture check compares every register, but registers behind clock gates that no random
  load opens are not compared through their D paths (record Scan capture).
- The LEF's pin openings leave out the layout's own metal inside them. That is safe while no other
  wire fits into an opening, which the abstract step checks. The engine's LEF stays covered, as it
  is handed off for reference only.

## Building

The tools are the IHP SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, NumPy
and Matplotlib (Debian's `python3-matplotlib`, for the drop maps of `make grid-report`), the
installed `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

`make signoff` first installs the Debian packages of the Python modules that it lacks
(`python3-pytest`, `python3-numpy`, `python3-matplotlib`, through `apt-get` as root or with
password-free `sudo`), as the CI script does. It then checks every command, Python package and kit
folder that its steps use, and stops before its first step with the list of what is missing. `make
packages` runs the install alone, and `make prerequisites` runs both. Where the packages can't be
installed, the install stops with the apt line to run.

    make all          # both levels from synthesis to GDS, and the routed pictures
    make model        # regenerate tests/cases/center_first from the reference model
    make ci           # the test command: everything CI runs
    make field-open   # the engine's field-open bench in the simulator
    make views        # the hand-off views under build/views (make views-check reads them back)
    make signoff      # the release run: both levels, both sign-offs, the own scripts
    make drc-extra    # the kit's extra DRC rules on the top's GDS, outside make signoff
    make band-report  # the top's area by stage, kind and unit, its latencies and hold buffers
    make eco-metal-me_engine EDIT=FILE   # a metal-only fix that rewires spares, outside the build

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs
changes. Runs repeat exactly at a fixed `NUM_THREADS` (4 by default), and `make -j4` only runs
independent steps side by side, such as the views' single-threaded timing sessions.

| folder | contents |
|---|---|
| `doc/` | specification, plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its run list, and the engine's field-open bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (`center_first/`), example edits for the metal-only ECO stage, and the frozen field start as a fault patch |
| `designs/` | the design descriptions that the sign-off configurations read |
| `constraints/` | SDC for each level and mode, and the layout SDC |
| `flow/` | the Tcl flow, per level and stage |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks, the GDS merge and the pictures |
| `tools/` | tool invocations and their notes |
| `runs/` | run table, run records, sign-off figures, layout pictures |
