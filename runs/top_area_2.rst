Top area, second pass
=====================

At 0a5b097 the top's own logic took 900,392 um2 with scan flops counted, and the band sized
from it made the die 8.08 mm2. Registers were 10,964 of its 32,498 cells and about three
quarters of that area. Most of them held data the function did not need to keep::

    4680 u_upsampler.g_slot[].g_col[].entry
    2048 u_stream_split.g_engine[]        (beat pairs)
    1024 u_stream_split.g_fill[]
     480 u_output_merge.written, u_line_buffers.above_written

Changes, one commit each:

- The stream splitter keeps one beat register per engine instead of a previous and a next one.
  A next beat loads the first fill group straight from the pin stage, so it waits at the head
  until its engine's fill register can load. The beat register then shifts to hold both high
  halves, which leaves each fill half with a single source.
- The upsampler keeps two coarse rows instead of three. Row y replaces row y - 2 column by
  column, once every engine has fetched past block 2c + 2 of block row 2y - 2, and a block
  fetches once the columns it reads are written. The third row was needed only while both
  checks waited for whole rows.
- Vectors on the candidate path are held at the widths they can reach. Chosen vectors stay
  within x +-124 and y +-60 (8 and 7 bits), previous-field vectors are saturated to those
  widths before their SRAM, and coarse vectors stay at their 13 stored bits until the
  candidate port doubles them. The engine clamps every candidate center, so it sees the same
  values after its clamp.
- The reorder buffer's written flags and the above row's flags (240 each) are replaced by
  position compares. Each engine's results are taken, written and read in raster order
  through one slot, so an entry's state follows from the engine's write position and the read
  or fetch position.

Results
-------

Cells and registers are from ``build/cepheus_me/synth_results.rpt`` after
``make synth-cepheus_me`` at each commit. The area is the floorplan's scan-counted figure
(standard cells from their LEF sizes, every flop as its scan twin, macros excluded), which
``flow/cepheus_me/floorplan.tcl`` prints and this record recomputed from
``synth_cells.rpt`` for the steps that were not placed. The commit messages of the first four
steps quote the same figure from Liberty areas, which is up to 0.06% lower.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cells
     - registers
     - scan-counted area (um2)
   * - 0a5b097
     - start
     - 32,498
     - 10,964
     - 900,392
   * - 876f144
     - one beat register per engine
     - 31,668
     - 9,936
     - 836,945
   * - 54e130b
     - two coarse rows
     - 28,722
     - 8,364
     - 720,901
   * - b11542f
     - candidate widths
     - 27,843
     - 7,931
     - 687,973
   * - 175084a
     - entry state from positions
     - 23,525
     - 7,451
     - 623,647
   * - 2b318ac
     - shifted beat register
     - 21,838
     - 7,451
     - 609,769

The top's area is 32% lower. ``make place-cepheus_me`` at 2b318ac, with the engine's abstract
built from the unchanged engine RTL, gave::

    die 4139.68 x 1809.04 um, band 352.3 um, cells 609769 um2
    setup wns 0.415 tns 0.000
    hold wns 0.031

.. list-table:: Placement at the slow corner
   :header-rows: 1

   * - figure
     - before
     - after (2b318ac)
   * - WNS (ns)
     - +0.632
     - +0.415
   * - hold WNS (ns)
     - not recorded
     - +0.031
   * - band height (um)
     - about 500
     - 352.3
   * - die (mm2)
     - 8.08
     - 7.49

The figures before are those of the third placement run (``top_area.rst``) and were not rerun.
At 175084a the placement gave +0.328 ns and a 7.52 mm2 die. In both placements the worst setup
path is the BIST write data from ``u_mbist`` to the data pins of ``u_above_ram``, a buffer chain
across the band from the controller's pattern register.

Checks
------

The sign-off bench (``signoff run signoff/cepheus_me.toml --only lock,design,bench``) passed
all twelve runs after every step, with ``bench_block_cycles=243`` throughout. With mutants
(``--only lock,design,bench,mutants``) at 2b318ac, 25 of 30 mutants of all modules were caught
(83.3%, against 85) and 19 of 20 in control logic, the same scores as before. The survivors are:

- the engine's active term in ``cand_ready`` stuck at 1 (``me_cand_gen.sv``)
- ``write_slot`` inverted in the clock-gate enable of coarse column 44
- the clock-gate enable of coarse column 100 stuck at 1
- the lost reset of ``diagonal_pending`` in the line buffers
- bit 9 of the selected penalty stuck at 1, which adds the same to every cost
- ``bypass`` stuck at 0 in the clear term of the configuration decoder (control)

The two coarse-column survivors are out of reach of the committed cases, whose widest field
has 16 coarse columns. The listed miss in ``signoff/pending`` still names the survivors of the
earlier run.

The committed cases have at most four block rows and eight blocks per stripe, so they never
replace a coarse row and never use a coarse column past 15. The bench therefore also ran on
three scratch cases built with the builders of ``model/cases.py`` (B = 8 and R = 13, fields of
5 by 11 and 3 by 9, fields of 1 by 9, 2 by 10 and 7 by 8), each in the integer run and two stall
runs, and in the stall runs of a bench copy whose coarse stream waits 100 to 180 cycles before
each word. All passed, and the refined vectors took within 0.3% of the cycles of 0a5b097 on the
same cases. Each of these deliberate faults made at least one of them fail:

- a coarse column replaced two block rows early, or one block early
- a block fetched one coarse column before it is written (seen only with the slow coarse stream)
- a reorder entry taken as free one row early
- an above vector taken as written one block early (seen only at B = 1)
- previous-field y saturated at 50 instead of 63

The scratch cases and the bench copy are not committed.

Not run: routing, the clock tree, gate-level simulation and the equivalence proof of the top,
which stays an open item.
