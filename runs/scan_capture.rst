Scan capture on the release netlists
====================================

We ran ``make -o build/me_engine/final.odb -o build/cepheus_me/final.odb scan-shift
NUM_THREADS=3`` at commit ``f9f82db`` on the release 1.0 layout in the build folder. The ``-o``
options keep make from rebuilding the final databases, so both checks read the release final
netlists. The shift check passed at both levels as before, and the capture check that follows it
passed at both levels.

How the check works
-------------------

``scripts/scan_shift/capture.py LEVEL`` traces every chain in the final netlist, with the
inversion parity up to each register, and follows each register's clock back through buffers,
inverters and clock gates. A register clocked from anything but the engine's ``clk`` port or,
at the top, the clock mux ``u_clock_mux.u_cell`` without inversion fails the check. The bench
then runs 16 patterns and a reset pattern in the simulator, from X, with the kit's cell and SRAM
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

The bench held these inputs for the whole run:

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
   * - every other input
     - a random constant from seed 1, written to ``held_inputs.txt`` in the run folder

The draw left ``pix_valid``, ``tvec_valid``, ``cfg_valid`` and ``fill_valid`` at 0 and
``cvec_valid`` and ``cand_valid`` at 1.

The kit's SRAM models start from X, and the first load writes unknown data into them while the
chains are still partly unknown. The bench therefore fills every word of every model and its
read register with random data once, after the first load, when every register is known. In a
probe without the fill (``--no-fill``) the engine gave 128 X bits and the top 2,356, all
attributed to SRAM read ports, and the check passed with them counted.

Results
-------

.. list-table:: ``make scan-shift``, release 1.0 layout, 16 patterns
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
     - 48,784
     - 27,413
     - 13,562
     - 21,371
     - 0
     - 0
   * - top
     - 19,581
     - 313,296
     - 139,316
     - 69,012
     - 173,980
     - 0
     - 0

In the reset pattern 290 engine registers and 8,413 at the top were cleared, 2,759 and 11,168
kept their loads, and none was wrong. The clock root saw one edge in each capture pattern and
none in the reset pattern at both levels. At the top the check found the TAP's 66 registers off
the chains, 60 on ``tck`` and 6 on its falling edge, and no other register off a chain. ::

    SCAN CAPTURE me_engine: 16 patterns of 3049 registers, 48784 bits, 27413 captured from D (13562 unlike SCD), 21371 held by a closed gate, 0 cleared by reset, 0 X, 0 mismatches; reset pattern 290 cleared, 2759 kept, 0 X, 0 mismatches
    SCAN CAPTURE PASS: me_engine, 16 patterns and a reset pattern, 3049 registers (4 s)
    SCAN CAPTURE cepheus_me: 16 patterns of 19581 registers, 313296 bits, 139316 captured from D (69012 unlike SCD), 173980 held by a closed gate, 0 cleared by reset, 0 X, 0 mismatches; reset pattern 8413 cleared, 11168 kept, 0 X, 0 mismatches
    SCAN CAPTURE PASS: cepheus_me, 16 patterns and a reset pattern, 19581 registers (23 s)

Bad inputs
----------

``make scan-shift-fault`` now also ties one register's SCE high in a copy of each netlist
(``fault.py --kind tie-sce-high``). Such a register still shifts, so the shift check must pass on
it, and only a capture where its D differs from its SCD shows the fault. ``fault.py`` counts
positions from 0 and the capture check from 1.

.. list-table::
   :header-rows: 1

   * - bad input
     - shift check
     - capture check
   * - engine chain 1, position 101, ``line_tag[7][10]``, SCE tied high
     - pass
     - exit 1, 8 mismatches, all at that register (patterns 2, 3, 6, 7, 10, 11, 14 and 15)
   * - top chain 18, position 500, ``u_stream_split.g_engine[0].fill_high[32]``, SCE tied high
     - pass
     - exit 1, 2 mismatches at that register (patterns 8 and 12)

::

    MISMATCH pattern 2 chain 1 position 101 line_tag[7][10]$_DFF_P_: unloaded 1, expected 0 from D (D 0, SCD 1, loaded 1)
    SCAN CAPTURE FAIL: me_engine, 8 mismatches
    FAULT FOUND sce_high
    MISMATCH pattern 8 chain 18 position 500 u_stream_split.g_engine[0].fill_high[32]$_DFF_PP0_: unloaded 1, expected 0 from D (D 0, SCD 1, loaded 0)
    SCAN CAPTURE FAIL: cepheus_me, 2 mismatches
    FAULT FOUND top_sce_high

The top's first choice was position 501, ``fill_high[4]``, where the tie-low fault already sits.
Its D equalled its SCD in every pattern that clocked it, so the capture check could not see it
there, and we moved the fault one register up the chain.

These probes were run by hand and are not make targets:

- A copy of the bench in the build folder with two capture pulses failed with "16 patterns with a
  wrong count of clock edges" and 8,573 mismatches at the engine.
- The engine with ``cfg_data`` undriven (``--float-input cfg_data``) failed with "256 X bits of
  no known cause".
- The check exited 2 with ``PDK_ROOT`` unset, a missing netlist, a time-out of 0 s and the
  simulator off ``PATH``, and its dump reader did so on a dump cut after 50 lines.

Coverage of the patterns
------------------------

A register whose SCE is stuck high is seen only where its gates are open and its D differs from
its SCD in some pattern. The check prints how many registers met that, and lists the others in
``not_seen.txt`` in the run folder. The rows for 4 and 64 patterns come from runs by hand with
``--patterns``.

.. list-table::
   :header-rows: 1

   * - patterns
     - engine, registers seen
     - top, registers seen
     - top, check time
   * - 4
     - 2,055 of 3,049
     - 9,190 of 19,581
     - 14 s
   * - 16 (the default)
     - 2,495
     - 12,513
     - 23 s
   * - 64
     - 2,787
     - 14,370
     - 57 s

With 16 patterns, 427 engine registers and 6,230 at the top were behind a closed gate in every
pattern, so their D paths were never compared. At the engine 256 of them are in the window fill.
At the top most are in the upsampler (3,155) and the stream split (1,542), and 960 in the
engines' window fills. Another 127 engine and 838 top registers were compared with their D, but
that D equalled their SCD in every pattern, so a stuck-high SCE would not show there. We did not
trace why these gates stayed closed.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - peak memory
   * - ``make scan-shift``, both shift and both capture checks
     - 39 s (capture 4 s at the engine, 23 s at the top)
     - 1.4 GB
   * - ``make scan-shift-fault``, the three earlier faults and both new ones
     - 62 s
     - 1.5 GB

Not checked
-----------

- The expected values come from the same netlist simulation, so the check shows that every
  register takes its D, keeps its load behind a closed gate and maps to its chain position. It
  does not show that the logic before D is right, which the equivalence proofs cover.
- The bench is zero-delay. The release 1.0 layout was not timed in ``capture``, and the settling of
  ``scan_en`` before the pulse is not timed at all.
- The SRAM outputs are known only because the bench fills the models. A tester cannot, and must
  mask the registers at the SRAM outputs (Integration notes, Capture).
- The held inputs are constant, and the registers behind gates that stayed closed in every
  pattern (Coverage of the patterns) were never clocked. One seed (1) was run.
- The cone search names an SRAM as the cause of an X bit wherever one is in the cone, even if the
  X came from elsewhere in it.
- ``test_mode`` stays 1 for the whole run, so no switch of the clock mux is simulated. The TAP's
  registers are not in the chains and are not checked here.
- Only one pulse follows each load. No launch-and-capture pair at the ``clk`` period was run.
