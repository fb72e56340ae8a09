Spare cells
===========

Both levels were built twice with spare bundles (plan, Spare cells), each time with ``make all
NUM_THREADS=4`` from the floorplan on, synthesis unchanged, in about 13 minutes. The first build
(``015a971``) added the spares in the placement stage ahead of its repair. The second
(``12055a4``) adds them after the repair and legalization, and it is the one that the flow now
makes. Both builds are also the first with the scan capture mode among the layout's modes
(``bfe4e8d``), so their figures carry that change too. The checks and sign-off runs of each build
were made from the commits that followed it, which change no layout input.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - spares ahead of repair (``015a971``)
     - spares after repair (``12055a4``)
   * - engine sign-off setup, worst over modes and corners
     - +0.531 ns
     - +0.208 ns
     - +0.520 ns
   * - engine sign-off hold
     - +0.093 ns
     - +0.089 ns
     - +0.090 ns
   * - engine sign-off verdict
     - PASS
     - FAIL on ``record`` only, 29 checks passed
     - FAIL on ``record`` only, 29 checks passed
   * - top sign-off setup
     - +0.203 ns
     - +0.188 ns
     - +0.180 ns
   * - top sign-off hold
     - +0.051 ns
     - +0.061 ns
     - +0.045 ns
   * - top sign-off verdict
     - PASS
     - FAIL on ``record`` and on ``levels``, which reads the engine's FAIL, 29 checks passed
     - FAIL on ``record`` and on ``levels``, which reads the engine's FAIL, 29 checks passed
   * - power at sign-off, engine and top with its engines
     - 50.45 / 230.49 mW
     - 50.17 / 231.93 mW
     - 50.30 / 229.95 mW
   * - flat timing (``make flat-timing``), setup and hold
     - +0.044 / +0.014 ns
     - +0.002 / +0.025 ns
     - +0.163 / +0.018 ns
   * - engine flow figures at the final stage, setup and hold
     - +0.335 / +0.071 ns
     - +0.002 / +0.078 ns
     - +0.267 / +0.081 ns
   * - top flow figures at the final stage, setup and hold
     - +0.058 / +0.009 ns
     - +0.050 / +0.025 ns
     - +0.068 / +0.018 ns
   * - engine standard cells, all / fill / without fill
     - 49,371 / 24,526 / 24,845
     - 49,312 / 23,936 / 25,376
     - 49,171 / 24,031 / 25,140
   * - top's own standard cells, all / fill / without fill
     - 85,354 / 47,940 / 37,414
     - 81,313 / 44,934 / 36,379
     - 84,181 / 46,921 / 37,260
   * - spares and ties, engine and top
     - none
     - 288 and 108, 384 and 144
     - 288 and 108, 384 and 144
   * - engine starting utilization
     - 61.4%
     - 61.4%
     - 61.4%

The cells without fill count the spares and ties. The engine's die stays 1,016,190 um2 and the
top's 5.812 mm2, and each level's ``goals`` check passed in every sign-off run below.

Engine setup
------------

In the first build the engine's worst setup path at sign-off was the BIST compare, from
``u_mbist.compare_one`` to ``u_mbist.fail`` (func, slow), which crosses the central column between
the two SRAM pairs. Flat timing read the same path at +0.002 ns in ``u_engine1``.

.. code-block:: text

   6  112.9481    0.7169    0.8416    2.4569 ^ u_mbist.compare_one$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1   84.0897    1.5211    1.2817    5.2757 v _34087_/Y (sg13g2_nand4_1)
   1   78.4934    1.0764    1.0314    6.8178 v _34130_/Y (sg13g2_nand3_1)
                                      0.2081   slack (MET)

The nearest spare lay 153 um from the path's data cells (``u_mbist.fail``), so the loss did not
come from a bundle on the path. Every layout stage repeats exactly at a fixed thread count, so the
engine was built twice more to its final reports, each time in a folder of its own under
``build/``. One trial emptied the region list and the other moved the spare step after the
placement stage's repair. Both edits were made for the trials alone and are not committed. The
no-spare trial's final stage then stopped at the spare count, as it should, after its reports
were written. Its negative flow figure would also have failed the flow check.

.. list-table:: ``u_mbist.fail`` D at slow, from the flow's final report
   :header-rows: 1

   * - build
     - path slack
     - flow setup WNS
   * - release 1.0
     - +0.34 ns
     - +0.335 ns
   * - capture mode, no spares (trial)
     - +0.28 ns
     - -0.026 ns (``rst_n`` recovery)
   * - spares ahead of repair (``015a971``)
     - +0.00 ns
     - +0.002 ns (``rst_n`` recovery)
   * - spares after repair (trial, then ``12055a4``)
     - +0.38 ns
     - +0.267 ns

Added ahead of repair, the bundles change what repair and the tree builder do next, and this
long path happened to lose by it. Added after repair, they only move the cells that the
legalizer needs to shift around them. The second build gave the same final report as the trial.
This does not show that the later step will always cost less, only that it did here.

Sign-off
--------

Every sign-off run used ``-j 4``. The engine's ran with ``--out build/signoff/me_engine``, so that
the top's run (``--out build/signoff/cepheus_me``) reads it and counts the engines' power. Both
levels passed DRC, LVS, equivalence and every timing and electrical check in both builds. The
failing ``record`` check holds the figures to ``runs/signoff.csv``, which still holds the
release's. In the first build it read at the engine:

.. code-block:: text

   fail exceptions: 4, recorded as 3 (within 0.02)
   fail setup_slack_ns: 0.20808, recorded as 0.53099 (within 0.129)
   fail timed_endpoints: 29936, recorded as 22452 (within 449)
   fail wire_length_um: 1.5071e+06, recorded as 1.4765e+06 (within 2.95e+04)

and at the top:

.. code-block:: text

   fail excepted_endpoints: 584, recorded as 452 (within 0.02)
   fail exceptions: 24, recorded as 20 (within 0.02)
   fail timed_endpoints: 96006, recorded as 72005 (within 1.44e+03)

The capture mode brings the new exceptions and the extra timed endpoints. The spares and their tie
nets add most of the engine's wire. In the second build the engine's record fails on the capture
mode's figures alone:

.. code-block:: text

   fail exceptions: 4, recorded as 3 (within 0.02)
   fail timed_endpoints: 29936, recorded as 22452 (within 449)

The top's record fails on the same three figures as in the first build, and its ``levels`` check
fails because it reads the engine's FAIL. The record was not renewed; that is left to the
release run.

In the second build the engine's worst setup is an SRAM read into ``u_store.read_data[132]``
(+0.520 ns) and its worst hold is in the capture mode (+0.090 ns). The top's worst setup is
``scan_in[1]`` to the pin of ``u_engine0`` in func (+0.180 ns), and its worst hold is in the capture
mode (+0.045 ns, into ``u_mbist.read_word[28]``).

Checks
------

Each check below passed, or found its fault, on both builds unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - command
     - result on ``12055a4``
   * - ``make check-floorplan``
     - FLOORPLAN CHECK PASSED, with 288 and 384 spares, every input tied and every output open
   * - ``make check-flow``
     - FLOW PASS at both levels, with every spare counted, tied and open in the final layout
   * - ``make equiv-final-me_engine``, ``make equiv-final-cepheus_me``
     - EQUIV PASS at both levels
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 4 engine chains and 24 top chains, the same lengths as the release
   * - ``make bist-netlist``
     - BIST NETLIST PASS at both levels (6 and 12 checks)
   * - ``make flat-timing``
     - FLAT TIMING PASS
   * - ``make check-floorplan-spares-fault``
     - FAULT FOUND, a spare flop's clock moved onto a clock net in the engine's placed DEF
   * - ``make check-flow-spares-fault``
     - FAULT FOUND, the same in the engine's final DEF
   * - ``make spares-fault``
     - FAULT FOUND, a spare moved by a site in the engine's final database
   * - ``make eco-metal-fault``
     - FAULT FOUND, an edit that adds a cell
   * - ``make eco-wires-fault``
     - FAULT FOUND, the engine's ECO DEF with its supply wiring changed (second build only)

The floorplan check was adapted where the spares change a count. Its plain flop rule now
passes over a spare flop whose clock pin is on a spare tie net, and a new line holds every spare
input to a spare tie and every spare output open. The flow check holds the final layout to the
same rule and to the final stage's spare count.

Metal-only ECO
--------------

The stage ran once on each level's final database of the second build, with the example edits.
The engine's edit joins a spare inverter and a spare NAND of the decision unit to the
``res_valid`` register, and the top's a spare inverter and a spare NOR of the configuration
decoder to its bypass register. Both leave the last gate's output open.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - nets of the edit, and others the router took up
     - router and antenna violations
     - placement check, cells unchanged
   * - ``make eco-metal-me_engine EDIT=tests/cases/eco/me_engine_example.tcl``
     - 2.1 s
     - 3 and 2
     - 0 and 0
     - passed, 49,175
   * - ``make eco-metal-cepheus_me EDIT=tests/cases/eco/cepheus_me_example.tcl``
     - 4.2 s
     - 4 and 4
     - 0 and 0
     - passed, 84,189

.. code-block:: text

   nets routed again: spare_eco_example, spare_decision_tielo_0_net, net349
   router violations left: 0
   [INFO ANT-0002] Found 0 net violations.
   placement check passed
   cells unchanged: 49175

.. code-block:: text

   me_engine: 3 nets of the edit routed again (1 new), 2 more rerouted by the router ['_02133_', '_02148_']
   ECO WIRES PASS me_engine: supply nets unchanged

Both edited netlists still prove equal to the RTL (``tools/equiv.sh LEVEL spare_eco``), as the
examples intend. The times are those of the stage alone, before the wiring comparison was added
to the target, and the comparison was run after it. No edited database was extracted, timed or
signed off.

Not run
-------

- ``make signoff`` and the steps that only it runs (views and their read-back, the grid report,
  idle power).
- ``make xcheck`` and ``make random-start``, which read the RTL alone, and the scan shift, BIST
  and equivalence fault targets.
- The sign-off record was not renewed (``--record``).
- ``make all`` redrew ``runs/me_engine_routed.png`` and ``runs/cepheus_me_routed.png``. They were
  put back to the release's, which the notes cite.
