Constraints
===========

Every timing exception in the sign-off modes is either a mode setting by case analysis, an
asynchronous reset input, or a crossing between ``clk`` and ``tck``. No exception covers a path
inside one clock, so none needs a proof of a multicycle or false path.

The endpoint counts come from ``scripts/exception_endpoints.tcl`` (``make exceptions-LEVEL``) on the
release 1.0 layouts (``051188f``), run with the capture mode's constraints added. For each exception line the script collects the endpoints of the
paths that its ``-from`` and ``-to`` select, at slow with maximum RC. A hold-only false path keeps
its setup paths, which reach the same endpoints. ``build/LEVEL/exceptions/endpoints.rpt`` names
every endpoint. Sign-off counts each exception's endpoints and adds them up over the modes. The
top's path exceptions add up to 2 x 160 + 2 x 132 = 584, and the engine's to 0, which are
sign-off's figures (24 and 4 exceptions, case analysis included, in a ``--only timing`` run on the
same layouts).

Top
---

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints in each mode
     - reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func, mbist
     - none (mode setting)
     - functional data pins, the clock mux passes ``clk``, ``tck`` reaches only the TAP
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - shift
     - none (mode setting)
     - every scan register takes its chain input and the clock gates pass the clock
   * - ``set_case_analysis 1`` on ``test_mode``, ``0`` on ``scan_en``
     - capture
     - none (mode setting)
     - every scan register takes its functional input on ``tck``, the clock gates follow their
       functional enables, and the reset synchronizer is bypassed
   * - ``set_max_delay 6.45 -ignore_clock_latency -from {rst_n trst_n}``
     - func, mbist
     - 69
     - reset: ``rst_n`` reaches the reset synchronizer and ``trst_n`` the TAP, both asynchronous,
       so the delay is bounded to one core period
   * - ``set_false_path -hold -from {rst_n trst_n}``
     - func, mbist
     - 69
     - reset: the same inputs, whose hold is not timed
   * - ``set_max_delay 6.45 -ignore_clock_latency -from tck -to clk``
     - func, mbist
     - 1 (``u_sync_run.stage1``)
     - crossing: the TAP's run control enters ``clk`` through a two-stage synchronizer
   * - ``set_false_path -hold -from tck -to clk``
     - func, mbist
     - 1
     - crossing: the same synchronizer, hold not timed
   * - ``set_max_delay 6.45 -ignore_clock_latency -from clk -to tck``
     - func, mbist
     - 10 (``u_tap.u_status_sync.stage1[9:0]``)
     - crossing: core status, held static until the TAP reads it through its synchronizer
   * - ``set_false_path -hold -from clk -to tck``
     - func, mbist
     - 10
     - crossing: the same status bits, hold not timed
   * - ``set_max_delay 6.45 -ignore_clock_latency -from trst_n``
     - shift, capture
     - 66 (all in ``u_tap``)
     - reset: ``trst_n`` resets the TAP alone, asynchronously to ``tck``
   * - ``set_false_path -hold -from trst_n``
     - shift, capture
     - 66
     - reset: the same input, hold not timed

In func and mbist the 69 reset endpoints are the two stages of ``u_reset_sync``, 66 in the TAP, and
the ``rst_n`` input of the reset bypass multiplexer (``_14833_/A1``), where the case analysis on
``test_mode`` ends the path. Each of these modes has 80 endpoints under some exception, and shift
and capture 66 each.

Capture excepts nothing beyond ``trst_n``. The paths that func and mbist except as crossings are
timed in capture as paths within ``tck``: the TAP's run bit into ``u_sync_run.stage1`` (launched
on the falling edge, hold slack 19.78 ns at fast) and the ten BIST status bits into
``u_tap.u_status_sync.stage1`` (hold slack 0.232 ns at fast), both from the sign-off's
``--only timing`` run on the release 1.0 layout. ``rst_n`` reaches every register through the
bypass with a budget on ``tck``, so its recovery and removal are timed too.

Engine
------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints in each mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - func, mbist
     - none (mode setting)
     - functional data pin of every scan register
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - none (mode setting)
     - every scan register takes its chain input
   * - ``set_case_analysis 0`` on ``scan_en``
     - capture
     - none (mode setting)
     - every scan register takes its functional input on the test clock

The engine has no path exception in any sign-off mode, so no endpoint is excepted.

Layout constraints
------------------

The layout SDC of each level (``flow.sdc``) sources the functional one, lifts the case analysis on
``scan_en`` and adds ``set_false_path -hold -from scan_en``. Sign-off does not read it. Its hold
exception covers 7,646 endpoints at the top and 3,257 in the engine, because ``scan_en`` only
changes while the clocks are stopped between shift and capture, and hold repair would otherwise
build a delay tree on it.

Checking the count
------------------

With a copy of the engine's constraints whose ``func.sdc`` had a full false path and a
``set_max_delay`` between two ports with no path between them added,
``make exceptions-me_engine CONSTRAINTS=build/bad_constraints/me_engine`` failed as it should::

    EXCEPTION FAULT: func.sdc:69: a full false path leaves no path to count
    EXCEPTION FAULT: func.sdc:70 matches no path in mode func

The counts are taken at slow only. An exception that selected different endpoints at fast would
not show here, though none of these depends on delay.
