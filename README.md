# Cepheus-ME

Cepheus-ME is the motion-vector refinement subsystem of a 1080p60-to-120 Hz frame-rate
converter, in IHP SG13G2 at 155 MHz. Four identical engine partitions (`me_engine`, each with
four 256x64 SRAMs) refine quarter-width stripes of 8x8 luma blocks by bilateral SAD over eight
candidates and their 3x3 quarter-pel neighborhoods. The top (`cepheus_me`, with four 256x32
SRAMs) splits the pixel stream, builds the candidates, merges the results into raster order and
decodes in-band configuration. The design is not signed off.

![cepheus_me after placement: the four engines along the north, the top's SRAM pairs at the ends of the south band](runs/cepheus_me_placed.png)

## Targets and results

Figures come from commit `ad29569` and the runs in `runs/runs.rst` (run 3). Nothing is routed
yet, so every timing figure is at placement with ideal clocks.

| target | limit | measured | state |
|---|---|---|---|
| setup, slow corner, func (placement) | WNS 0 | engine +0.579 ns, top +0.632 ns | met at placement; sign-off timing not run |
| hold, every mode, slow and fast | 0 | +0.130 and +0.094 ns at slow, func only | open: fast corner and other modes not timed |
| block time at the built size (three lanes) | 260 cycles | 243 cycles (`+test=workload`) | met |
| block time, locked goal | 112 cycles | 243 cycles | open: the goal is the nine-lane figure, listed in `signoff/pending` |
| engine starting utilization | 62% | 61.7% | met |
| top channels between engines | 25 um | 20.16, 19.68, 19.68 um | met |
| outline | 7 mm2 | 8.08 mm2 (4139.7 by 1952.7 um) | open |
| static IR drop, current density | 2% per rail, 70% of DC limit | not measured | open: no routed top yet |
| standard-cell idle power | 15% of full load | not measured | open |
| bench on RTL | every run passes | 12 of 12 runs at both levels | met |
| mutants | 85% of all, 70% of control | engine 26 of 30 and 14 of 20; top 25 of 30 and 19 of 20 | open at the top |
| placed netlist equal to RTL | proof | engine proved; top not proved in its time budget | open at the top |
| four-state reset check | no unknown control output | pass | met |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan and its review table, the reference
model and its cases, the RTL of both levels with `LANES` set to 3 from the first synthesis's
cell count, the testbench, constraints for the `func`, `shift` and `mbist` modes, and the flow
through placement at both levels with scan flops and clock gates in.

Open: the die area, the top's mutant score and equivalence proof, scan stitching, clock trees,
routing, sign-off in every mode, the grid and power scripts. `signoff/pending` lists each miss
that a check already shows.

## Building

The tools are the IHP SG13G2 kit, OpenROAD, Verilator, Yosys, KLayout, Python 3 with pytest, the
installed `signoff` command (the project's sign-off), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

    make all          # synthesis, floorplan, grid and placement of both levels, and pictures
    make model        # regenerate tests/cases from the reference model
    make ci           # the test command: everything CI runs

`build/` may be a link to a cache folder. Each stage reruns only when the content of its inputs
changes.

| folder | contents |
|---|---|
| `doc/` | specification, plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow, per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `tools/` | tool invocations and their notes |
| `runs/` | run table, run records, layout pictures |
