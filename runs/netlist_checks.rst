Scan shift and memory BIST on the final netlists
================================================

Both checks ran on the final netlists of commit fa5fc28, built with
``make build/cepheus_me/final.gds NUM_THREADS=3`` (9 min 43 s). The engine netlist holds 3,049 scan
flops and four SRAMs, and the top netlist 10,898 scan flops, four SRAMs and the four engines as
instances of ``me_engine``, which the checks fill with the engine netlist. The simulator runs the
kit's cell models without specify blocks, from X, with the kit's SRAM models under ``FUNCTIONAL``
(``tools/netlist_sim.sh``). It was chosen over Icarus because in a small probe with a 25-buffer
clock tree Icarus 13 let the far flop take the new value of its neighbour in the same edge, and the
simulator did not.

Scan shift
----------

``scripts/scan_shift/run.py LEVEL`` traces each chain in the netlist from its ``scan_in`` port,
through SCD and Q of every flop, to its ``scan_out`` port. It follows buffers, delay cells and
inverters, and stops with a failure on a net that reaches no scan input or more than one, on a
chain that ends at another port, and on a scan flop that is on no chain. At the top it enters the
engine instances and checks that top chain 4e + i runs through chain i of ``u_engine<e>``.

The bench then shifts all chains at once with ``test_mode`` and ``scan_en`` high, on a 40 ns test
clock (``tck`` at the top, with ``clk`` running at 6.45 ns, and the engine's ``clk`` port at the
engine). Every chain gets eight zeros, a 0011 flush of its length plus 16 bits and a random load of
its length, timed so that all loads end on the same edge. The test clock then stops for 2 us and
the loads are shifted out. Every bit of ``scan_out`` is compared at exactly the traced length,
from the last four zeros on, so a chain that is one to four flops off fails in the flush already.
A probe with the assumed length of engine chain 2 moved by -4, -1, +1 and +4 gave 2, 388, 389 and
3 flush mismatches.

.. list-table:: ``make scan-shift``
   :header-rows: 1

   * - level
     - chains
     - registers
     - length
     - flush bits
     - load bits
     - result
   * - engine
     - 0, 1, 2
     - engine
     - 762
     - 782
     - 762
     - pass
   * - engine
     - 3
     - engine
     - 763
     - 783
     - 763
     - pass
   * - top
     - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - chain 0 to 2 of each engine
     - 762
     - 782
     - 762
     - pass
   * - top
     - 3, 7, 11, 15
     - chain 3 of each engine
     - 763
     - 783
     - 763
     - pass
   * - top
     - 16 to 18, 20 to 22
     - the top's own
     - 1362
     - 1382
     - 1362
     - pass
   * - top
     - 19, 23
     - the top's own
     - 1363
     - 1383
     - 1363
     - pass

Every bit matched, none of the chains is inverting, and no scan flop is off a chain. The engine
chains hold no top register. The traced lengths agree with the stitching step's log (``scan
chains: 762 762 762 763`` at the engine and ``1362 1362 1362 1363 1362 1362 1362 1363`` at the
top). The tracer has to follow inverters because repair shares functional inverter pairs with the
chain. For example, ``g_lane[1].u_lane.u_hfilter_prev.shift`` reaches the SCD of
``g_lane[1].u_lane.u_hfilter_prev.weight[1]`` through ``rebuffer3802``, ``_30344_`` and
``_29597_`` (a buffer and two inverters).

Memory BIST
-----------

``scripts/bist_netlist/run.py LEVEL`` runs the BIST bench on the final netlist. At the top,
``trst_n`` and ``rst_n`` are released after 200 and 300 ns with ``clk`` at 6.45 ns, ``tck`` at
40 ns and ``test_mode`` 0. The bench then drives the TAP from its pins. It reads IDCODE after the
reset and again after loading IDCODE, with the IR capture, sets ``run`` in MBIST_CTRL, reads it
back, and polls MBIST_STATUS until the five done bits are set or 5,200 clk cycles have passed. The
engines' ``mbist_start`` and ``mbist_done`` ports are the only named points inside the netlist, so
the run length is counted there. At the engine the bench pulses ``mbist_start`` for one cycle and
counts cycles to ``mbist_done`` at the ports.

.. list-table:: ``make bist-netlist``
   :header-rows: 1

   * - level
     - check
     - result
   * - engine
     - done and fail 0 after reset, known through the run
     - pass
   * - engine
     - done after 2,569 clk cycles (limit 2,600), fail 0, both held 20 cycles later
     - pass
   * - top
     - IDCODE ``0ce90001`` after reset and after an IR load, IR capture ``0001``
     - pass
   * - top
     - ``run`` reads 0, then 1 after the update
     - pass
   * - top
     - MBIST_STATUS ``0000011111`` after 28 polls, every done bit set and every fail bit clear
     - pass
   * - top
     - each engine 2,569 clk cycles from start to done at its ports
     - pass

The top's own controller has no named point in the netlist. The TAP captured the status without
and with all done bits 2,537 and 2,630 clk cycles after ``run`` was set, so its run length, which
includes the synchronizers, is only bounded by that window.

Bad inputs
----------

Each check was seen to fail on a bad input. ``scripts/scan_shift/fault.py`` writes a copy of a
netlist under ``build/`` with one pin changed, and ``run.py --stuck SIZE`` gives a copy of the
kit's core model a cell at word 0x5a, bit 3, that always reads 1, used by every instance of that
macro. ``make scan-shift-fault`` and ``make bist-netlist-fault`` rerun these and pass only where
the check exits 1 and its log names the fault.

.. list-table::
   :header-rows: 1

   * - bad input
     - good netlist
     - with the fault
   * - engine chain 1, flop 100 (``g_lane[1].u_lane.line_sum_q[4]``) takes SCD from the Q two
       places up (``--kind reconnect-scd``)
     - pass
     - exit 1, ``chain 1 cannot be traced: net u_decision.row_step_q[0][1] reaches 2 scan
       inputs``, chains 0, 2, 3 pass
   * - the same flop with SCE tied low (``--kind tie-sce``)
     - pass
     - exit 1, ``chain 1 length 762 flush 0/782 load 0/762 first mismatch at shift 768``
   * - top chain 18, flop 500 (``u_stream_split.g_fill[1].fill_word[123]``) with SCE tied low
     - pass
     - exit 1, ``chain 18 top length 1362 flush 358/1382 load 690/1362 first mismatch at
       shift 1368``
   * - the engine netlist with the reconnected SCD, in the top
     - pass
     - exit 1, chains 1, 5, 9 and 13 cannot be traced, the other 20 pass
   * - engine, 256x64 model with the stuck cell (``--stuck 256x64``)
     - pass
     - exit 1, ``no_failure FAIL fail 1``
   * - top, 256x32 model with the stuck cell (``--stuck 256x32``)
     - pass
     - exit 1, ``no_failure FAIL fail 00001`` (the top's bit alone)
   * - top, 256x64 model with the stuck cell
     - pass
     - exit 1, ``fail 11110`` (the four engines' bits alone)

The two rows that the fault targets leave out were run by hand::

    scripts/scan_shift/run.py cepheus_me --engine-netlist build/netlist_faults/reconnect_scd.v \
      --work build/netlist_faults/top_reconnect
    scripts/bist_netlist/run.py cepheus_me --stuck 256x64

A check that cannot run exits 2. That was seen with ``PDK_ROOT`` unset, a missing netlist, the
simulator off ``PATH`` and a time-out of 0 s.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - peak memory
   * - scan shift, engine
     - 3 s
     - 0.2 GB
   * - scan shift, top
     - 12 to 16 s
     - 0.6 GB
   * - BIST, engine
     - 1 s
     - 0.2 GB
   * - BIST, top
     - 6 s
     - 1.1 GB
   * - both fault targets
     - 31 s
     -

Not checked
-----------

- Only shift is simulated. No capture cycle with ``scan_en`` low is run, and the chains are not
  reset before the flush, so the check starts from X.
- Both benches are zero-delay, so setup and hold in shift and in BIST are left to timing
  analysis.
- The top's own BIST run length is bounded only by the polling window above. The engine run
  length is counted exactly.
- The IDCODE and IR capture checks were not run against a netlist with a wrong code. The only bad
  input for the BIST check is the stuck SRAM cell, and it is in every instance of one macro, not
  in a single SRAM.
- The random load uses one seed (1).
- ``scan-shift`` and ``bist-netlist`` are not part of ``make ci``.
