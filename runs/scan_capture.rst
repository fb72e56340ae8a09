Scan capture on the release netlists
====================================

``make -o build/me_engine/final.odb -o build/cepheus_me/final.odb scan-shift
NUM_THREADS=3`` ran at commit ``33ff310`` on the release 1.0 layout in the build folder. The ``-o``
options keep make from rebuilding the final databases, so both checks read the release 1.0 final
netlists. The shift check passed at both levels, and the capture check that follows it passed at
both levels with 80 patterns. The earlier run at ``f9f82db``, with 16 patterns and the inputs
held at one constant, is the "before" column below.

How the check works
-------------------

``scripts/scan_shift/capture.py LEVEL`` traces every chain in the final netlist, with the
inversion parity up to each register, and follows each register's clock back through buffers,
inverters and clock gates. A register clocked from anything but the engine's ``clk`` port or,
at the top, the clock mux ``u_clock_mux.u_cell`` without inversion fails the check. The bench
then runs 80 patterns and a reset pattern in the simulator, from X, with the kit's cell and SRAM
models:

#. Load every chain with a seeded random pattern (seed 1), unloading the previous one.
#. With the test clock low, set ``scan_en`` to 0 and read, by hierarchical reference into the
   netlist, the D, SCD, Q and RESET_B pins of every chain register and the GATE pin of every
   clock gate.
#. Give one test clock pulse (``tck`` at the top, ``clk`` at the engine), then set ``scan_en``
   to 1. In the reset pattern ``rst_n`` is pulsed low instead, and RESET_B is read while it is low.

Each unloaded bit is compared with the register's D where every gate on its clock was enabled,
with its loaded value where one was not, and with 0 where its reset was asserted, each inverted
by the parity from the register to ``scan_out``. The probed Q must also equal the value meant for
that chain position, which ties every probe to the register that the trace named. The bench
counts rising edges at the clock root while ``scan_en`` is low, and the check wants exactly one
in each capture pattern and none in the reset pattern. An expected bit that is X or Z is counted
with the cause that a search of the register's input cone finds. An SRAM read port or a register
off the chains is a known cause, and anything else fails the check.

The bench drives these inputs itself:

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``test_mode`` (top)
     - 1
   * - ``trst_n`` (top)
     - 0, so the TAP stays in Test-Logic-Reset
   * - ``tms``, ``tdi`` (top)
     - 1, 0
   * - ``rst_n``
     - 1, low for 40 ns in the reset pattern alone
   * - ``clk`` (top)
     - running at 6.45 ns throughout

Every other input is drawn anew for each pattern from seed 1 and held from the first shift of
that pattern's load to the end of its capture, as a tester holds it. The valid, ready and enable
inputs (``pix_valid``, ``cvec_valid``, ``tvec_valid`` and ``rvec_ready`` at the top,
``eng_active``, ``fill_valid``, ``cand_valid``, ``cfg_valid``, ``res_ready`` and ``mbist_start``
at the engine) are each high in 40 of the 81 patterns, and the other inputs take random bits.
The draws are written to ``inputs.txt`` in the run folder, one row a pattern. A pattern's unload
shares its shifts with the next load and so runs under the next pattern's inputs. The unloaded
bits pass through the scan path alone, and every one of them is compared.

The kit's SRAM models start from X, and the first load writes unknown data into them while the
chains are still partly unknown. The bench therefore fills every word of every model and its
read register with random data once, after the first load, when every register is known. In a
probe without the fill (``--no-fill``) the engine gave 128 X bits and the top 2,356, all
attributed to SRAM read ports, and the check passed with them counted.

Results
-------

.. list-table:: ``make scan-shift`` at ``33ff310``, release 1.0 layout, 80 patterns
   :header-rows: 1

   * - level
     - registers
     - bits
     - captured from D
     - of those, D unlike SCD
     - held by a closed gate
     - X
     - mismatches
   * - engine
     - 3,049
     - 243,920
     - 139,819
     - 69,160
     - 104,101
     - 0
     - 0
   * - top
     - 19,581
     - 1,566,480
     - 680,377
     - 336,158
     - 886,103
     - 0
     - 0

In the reset pattern 290 engine registers and 8,413 at the top were cleared, 2,759 and 11,168
kept their loads, and none was wrong. The clock root saw one edge in each capture pattern and
none in the reset pattern at both levels. ::

    SCAN CAPTURE me_engine: 80 patterns of 3049 registers, 243920 bits, 139819 captured from D (69160 unlike SCD), 104101 held by a closed gate, 0 cleared by reset, 0 X, 0 mismatches; reset pattern 290 cleared, 2759 kept, 0 X, 0 mismatches
    registers compared with D at least once: 2911 of 3049; never clocked: 138; D always equal to SCD: 95; a scan enable stuck high would show at 2816
    SCAN CAPTURE PASS: me_engine, 80 patterns and a reset pattern, 3049 registers (10 s)
    SCAN CAPTURE cepheus_me: 80 patterns of 19581 registers, 1566480 bits, 680377 captured from D (336158 unlike SCD), 886103 held by a closed gate, 0 cleared by reset, 0 X, 0 mismatches; reset pattern 8413 cleared, 11168 kept, 0 X, 0 mismatches
    registers compared with D at least once: 15763 of 19581; never clocked: 3818; D always equal to SCD: 703; a scan enable stuck high would show at 15060
    SCAN CAPTURE PASS: cepheus_me, 80 patterns and a reset pattern, 19581 registers (66 s)

Coverage
--------

A register whose SCE is stuck high is seen only where its gates are open and its D differs from
its SCD in some pattern. The check now prints how many registers were compared with D at least
once, how many were never clocked and how many always had D equal to SCD. It lists the
registers not seen in ``not_seen.txt`` and each gate that no pattern enabled, with the sources of
its enable, in ``closed_gates.txt``. ``scripts/scan_shift/uncovered.py LEVEL`` groups both lists
by block and cause.

.. list-table:: Before (``f9f82db``, 16 patterns, held inputs) and after (``33ff310``, 80 patterns, drawn inputs)
   :header-rows: 1

   * - level
     - registers
     - compared with D, before
     - compared with D, after
     - never clocked, before
     - never clocked, after
     - D always equal to SCD, before
     - D always equal to SCD, after
   * - engine
     - 3,049
     - 2,622
     - 2,911
     - 427
     - 138
     - 127
     - 95
   * - top
     - 19,581
     - 13,351
     - 15,763
     - 6,230
     - 3,818
     - 838
     - 703

The rows below come from runs by hand with ``--patterns`` on the code of ``33ff310``, each into
a folder of its own under ``build/capture_runs``. The run times are those of the capture check
alone at the top, with ``NUM_THREADS=3``.

.. list-table::
   :header-rows: 1

   * - patterns
     - engine, compared with D
     - engine, stuck SCE would show
     - top, compared with D
     - top, stuck SCE would show
     - top, check time
   * - 16
     - 2,622
     - 2,493
     - 13,670
     - 12,742
     - 20 s
   * - 64
     - 2,901
     - 2,787
     - 15,673
     - 14,668
     - 49 s
   * - 80 (the default, ``make scan-shift``)
     - 2,911
     - 2,816
     - 15,763
     - 15,060
     - 66 s
   * - 96
     - not run
     - not run
     - 15,826
     - 15,158
     - 87 s
   * - 128
     - 2,985
     - 2,870
     - not run
     - not run
     - not run

With 16 patterns the engine's figures for the gates did not move from the held inputs at all
(27,413 captured, 21,371 held). No engine gate has an input port in the cone of its enable,
because the engine registers its inputs (``u_regs.cfg_valid_q``, ``cfg_addr_q``) before any
gate uses them. With one capture pulse only the loaded state decides which engine gates open. At
the top the drawn inputs opened the stream split's gates, whose enables come from the input skid
buffer (``u_pins``) and the engines' ``fill_ready``: 1,542 stream split registers were never
clocked before, and none after. 80 patterns were chosen, because 96 took 87 s at the top and gained
63 registers.

What remains uncovered
----------------------

The gates that stay closed are decoders of a register value that a random load rarely holds.

- The upsampler has one gate per column and slot (``g_slot[s].g_col[c].u_gate_entry``), enabled
  by ``write && write_slot == s && write_col == c``. ``write_col`` is a 7-bit count that must hold
  exactly ``c``, ``write_slot`` is ``rows_complete[0]``, and ``write`` needs the skid buffer's
  head valid and either ``rows_complete`` below 2 or ``column_free`` with ``write_settle`` low. A
  random load meets this for one given gate in well under one pattern in 256, so more patterns
  help little. 221 of the 240 gates never opened in 80 patterns.
- The window fill's ``edge_word`` registers in every engine sit behind 32 gates of 8, enabled by
  ``data_grant`` and ``edge_pair == pair``. ``data_grant`` needs the fetch sequencer's
  ``fill_grant`` (``field_start`` low, no read protected by ``protect``, a fill request from
  ``group_valid``) and ``edges_pending`` at 0, and the enable's cone holds 40 to 42 registers of
  ``u_fetch``, ``u_fill``, ``u_cand``, ``u_decision`` and ``u_regs``.
- The configuration registers in ``u_regs`` are written through gates enabled by
  ``cfg_valid_q`` and one value of the 4-bit ``cfg_addr_q``, one pattern in 32. Those that opened
  opened a few times, and many of them (``penalty``, ``seed``) captured a D equal to their SCD
  each time.

.. list-table:: Uncovered registers after the run at ``33ff310`` (``uncovered.py``)
   :header-rows: 1

   * - level
     - block
     - never clocked
     - D always equal to SCD
     - D from the register before it on the chain
   * - engine
     - ``u_fill``
     - 128
     - 44
     - 0
   * - engine
     - ``u_regs``
     - 10
     - 22
     - 0
   * - engine
     - ``u_decision``
     - 0
     - 9
     - 2
   * - engine
     - ``line_tag``, ``line_valid``, ``align_mem``, ``u_cand``
     - 0
     - 0
     - 18
   * - top
     - ``u_upsampler``
     - 3,003
     - 80
     - 0
   * - top
     - the engines' ``u_fill``
     - 704
     - 120
     - 0
   * - top
     - the engines' ``u_decision``
     - 81
     - 34
     - 8
   * - top
     - the engines' ``u_regs``
     - 30
     - 82
     - 0
   * - top
     - ``u_stream_split``
     - 0
     - 245
     - 35
   * - top
     - the engines' ``line_tag``, ``line_valid``, ``align_mem``, ``u_cand``
     - 0
     - 0
     - 72
   * - top
     - ``u_fetch`` in the engines, ``u_cfg_decoder``, ``u_output_merge``, ``u_line_buffers``,
       ``u_mbist``, ``u_sync_run``
     - 0
     - 22
     - 5

A register in the last column has a D cone that holds exactly the register driving its SCD, as
where the stitching follows a shift register (``line_tag[k]`` from ``line_tag[k-1]``) or a
synchronizer. It takes the same value in capture as in shift, so no pattern can show a stuck
SCE there. At the engine there are 20 such registers, and 120 at the top.

The remedy for the decoded gates is a load aimed at them, for example ``write_col`` set to each
column in turn, or ``cfg_valid_q`` with each ``cfg_addr_q``. None was added, because the
loads stay random and seeded.

Bad inputs
----------

``make -o build/me_engine/final.odb -o build/cepheus_me/final.odb scan-shift-fault
NUM_THREADS=3`` at ``33ff310`` exited 0. Its three earlier faults were found by the shift check
as before, and the shift check passed on both netlists with SCE tied high. ``fault.py`` counts
positions from 0 and the capture check from 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - shift check
     - capture check, 16 patterns at ``f9f82db``
     - capture check, 80 patterns at ``33ff310``
   * - engine chain 1, position 101, ``line_tag[7][10]``, SCE tied high
     - pass
     - exit 1, 8 mismatches
     - exit 1, 36 mismatches
   * - top chain 18, position 500, ``u_stream_split.g_engine[0].fill_high[32]``, SCE tied high
     - pass
     - exit 1, 2 mismatches
     - exit 1, 7 mismatches (patterns 8, 12, 19, 30, 45, 55 and 69)

::

    SCAN SHIFT PASS: me_engine, 4 chains, 3049 flops
    MISMATCH pattern 2 chain 1 position 101 line_tag[7][10]$_DFF_P_: unloaded 1, expected 0 from D (D 0, SCD 1, loaded 1)
    SCAN CAPTURE FAIL: me_engine, 36 mismatches
    FAULT FOUND sce_high
    SCAN SHIFT PASS: cepheus_me, 24 chains, 19581 flops
    MISMATCH pattern 8 chain 18 position 500 u_stream_split.g_engine[0].fill_high[32]$_DFF_PP0_: unloaded 1, expected 0 from D (D 0, SCD 1, loaded 0)
    SCAN CAPTURE FAIL: cepheus_me, 7 mismatches
    FAULT FOUND top_sce_high

The check prints 20 mismatches and counts the rest. The 20 printed at the engine are all at
``line_tag[7][10]``, and the other 16 were not looked at one by one.

These probes were run by hand and are not make targets:

- With a name in the list of valid and ready inputs that is not a one-bit input (``fill_data``
  at the engine, ``ready_in`` at the top) the check exited 2 before the simulation.
- ``uncovered.py`` exited 2 on a missing run folder and on a ``not_seen.txt`` without tabs.
- The probes of the earlier run (two capture pulses, ``cfg_data`` undriven, ``PDK_ROOT`` unset, a
  missing netlist, a time-out of 0 s, the simulator off ``PATH``, a cut dump) were not repeated.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run at ``33ff310``
     - wall time
     - peak memory
   * - ``make scan-shift``, both shift and both capture checks
     - 85 s (capture 10 s at the engine, 66 s at the top)
     - 1.3 GB
   * - ``make scan-shift-fault``, the three earlier faults and both SCE faults
     - 117 s
     - 1.5 GB

Not checked
-----------

- The expected values come from the same netlist simulation, so the check shows that every
  register takes its D, keeps its load behind a closed gate and maps to its chain position. It
  does not show that the logic before D is right, which the equivalence proofs cover.
- The bench is zero-delay. The settling of ``scan_en`` before the pulse is not timed. The
  ``capture`` mode itself is timed by the sign-off from release 1.1 on.
- The SRAM outputs are known only because the bench fills the models. A tester cannot, and must
  mask the registers at the SRAM outputs (Integration notes, Capture).
- 3,818 top and 138 engine registers were never clocked, and 120 top and 20 engine registers
  can never show a stuck SCE with any load (What remains uncovered). One seed (1) was run.
- The cone search names an SRAM as the cause of an X bit wherever one is in the cone, even if the
  X came from elsewhere in it.
- ``test_mode`` stays 1 for the whole run, so no switch of the clock mux is simulated. The TAP's
  registers are not in the chains and are not checked here.
- Only one pulse follows each load. No launch-and-capture pair at the ``clk`` period was run.
- The classification of registers whose D follows the chain reads the cone's sources, not its
  function. A register listed there was also seen with D equal to SCD in every pattern.

Release 1.1
-----------

The release 1.1 run at ``f3791f9`` ran the check on its own final netlists, after the shift
check::

    SCAN CAPTURE PASS: me_engine, 80 patterns and a reset pattern, 3049 registers (7 s)
    SCAN CAPTURE PASS: cepheus_me, 80 patterns and a reset pattern, 19581 registers (42 s)

On a build whose final DEFs equal the release's, ``make scan-shift-fault`` found a scan enable
tied high at both levels (``sce_high`` and ``top_sce_high``), where the shift check passes.
