Spare cells
===========

The flow at ``015a971`` adds spare bundles to both levels in the placement stage (plan, Spare
cells). ``make all NUM_THREADS=4`` rebuilt both levels from the floorplan in about 13 minutes,
with synthesis unchanged. This build is also the first with the scan capture mode among the
layout's modes (``bfe4e8d``), so the figures below carry both changes. The checks and sign-off
runs were made on that build from the commits that followed, which change no layout input.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - with spares
   * - engine sign-off setup, worst over modes and corners
     - +0.531 ns
     - +0.208 ns
   * - engine sign-off hold
     - +0.093 ns
     - +0.089 ns
   * - engine sign-off verdict
     - PASS
     - FAIL on ``record`` only, 29 checks passed
   * - top sign-off setup
     - +0.203 ns
     - +0.188 ns
   * - top sign-off hold
     - +0.051 ns
     - +0.061 ns
   * - top sign-off verdict
     - PASS
     - FAIL on ``record`` and on ``levels``, which reads the engine's FAIL, 29 checks passed
   * - power at sign-off, engine and top with its engines
     - 50.45 / 230.49 mW
     - 50.17 / 231.93 mW
   * - engine flow figures at the final stage, setup and hold
     - +0.335 / +0.071 ns
     - +0.002 / +0.078 ns
   * - top flow figures at the final stage, setup and hold
     - +0.058 / +0.009 ns
     - +0.050 / +0.025 ns
   * - engine standard cells, all / fill / without fill
     - 49,371 / 24,526 / 24,845
     - 49,312 / 23,936 / 25,376
   * - engine spares and ties
     - none
     - 288 and 108
   * - top's own standard cells, all / fill / without fill
     - 85,354 / 47,940 / 37,414
     - 81,313 / 44,934 / 36,379
   * - top spares and ties
     - none
     - 384 and 144
   * - engine starting utilization
     - 61.4%
     - 61.4%
   * - engine die, against the locked 1,020,000 um2
     - 1,016,190 um2
     - 1,016,190 um2

The engine's sign-off ran as ``signoff run signoff/me_engine.toml -j 4 --out
build/signoff/me_engine``, so that the top's run reads it, and the top's as ``signoff run
signoff/cepheus_me.toml -j 4 --out build/signoff/cepheus_me``. Both levels passed DRC, LVS,
equivalence and every timing and electrical check. The engine's verdict is FAIL because its
``record`` check holds four figures to ``runs/signoff.csv``, which still holds the release's:

.. code-block:: text

   fail exceptions: 4, recorded as 3 (within 0.02)
   fail setup_slack_ns: 0.20808, recorded as 0.53099 (within 0.129)
   fail timed_endpoints: 29936, recorded as 22452 (within 449)
   fail wire_length_um: 1.5071e+06, recorded as 1.4765e+06 (within 2.95e+04)

The top's ``record`` fails on the figures that the capture mode moves alone:

.. code-block:: text

   fail excepted_endpoints: 584, recorded as 452 (within 0.02)
   fail exceptions: 24, recorded as 20 (within 0.02)
   fail timed_endpoints: 96006, recorded as 72005 (within 1.44e+03)

The capture mode brings the new exceptions and the extra timed endpoints. The spares and their tie
nets add most of the engine's 2.1% of wire, while the top's wire is 0.5% shorter. Both levels'
``goals`` checks passed, so the die areas hold. We did not renew the record, since the engine's
setup figure below is explained only in part.

Engine setup
------------

The engine's worst setup path at sign-off is the BIST compare, from ``u_mbist.compare_one`` to
``u_mbist.fail`` (func, slow), which crosses the central column between the two SRAM pairs:

.. code-block:: text

   6  112.9481    0.7169    0.8416    2.4569 ^ u_mbist.compare_one$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1   84.0897    1.5211    1.2817    5.2757 v _34087_/Y (sg13g2_nand4_1)
   1   78.4934    1.0764    1.0314    6.8178 v _34130_/Y (sg13g2_nand3_1)
                                      0.2081   slack (MET)

To tell the spares from the capture mode, the engine was built once more to its final reports in
``build/nospares`` with the region list emptied, a change made for that run only and not
committed. The flow's own final report gives that path:

.. list-table::
   :header-rows: 1

   * - build
     - ``u_mbist.fail`` D, flow slack at slow
     - flow setup WNS
   * - release 1.0
     - +0.34 ns
     - +0.335 ns
   * - capture mode, no spares
     - +0.28 ns
     - -0.026 ns (``rst_n`` recovery)
   * - capture mode and spares
     - +0.00 ns
     - +0.002 ns (``rst_n`` recovery)

The nearest spare lies 153 um from the path's data cells (``u_mbist.fail``), so the loss does not come
from a bundle on the path. Legalizing the bundles after global placement moves nearby cells, and
the repairs and the tree that follow then differ. That is our reading, and it was not isolated
further. The no-spare build's final stage stopped at the spare count, as it should with the
regions emptied, after its reports were written.

Checks
------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-floorplan``
     - FLOORPLAN CHECK PASSED, with 288 and 384 spares, every input tied and every output open
   * - ``make check-flow``
     - FLOW PASS at both levels, with every spare counted, tied and open in the final layout
   * - ``make equiv-final-me_engine``, ``make equiv-final-cepheus_me``
     - EQUIV PASS at both levels
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 4 engine chains and 24 top chains, the same lengths as the release
   * - ``make check-floorplan-spares-fault``
     - FAULT FOUND, a spare flop's clock moved onto a clock net
   * - ``make spares-fault``
     - FAULT FOUND, a spare moved by a site in the engine's final database
   * - ``make check-flow-spares-fault``
     - FAULT FOUND, a spare flop's clock moved onto a clock net in the engine's final DEF
   * - ``make eco-metal-fault``
     - FAULT FOUND, an edit that adds a cell

The floorplan check was adapted where the spares change a count. Its plain flop rule now passes
over a spare flop whose clock pin is on a spare tie net, and it has a new line that holds every
spare input to a spare tie and every spare output open. The flow check holds the final layout to
the same rule and to the final stage's spare count.

Metal-only ECO
--------------

``make eco-metal-me_engine EDIT=tests/cases/eco/me_engine_example.tcl`` ran once on the engine's
final database, in 2.7 s. The edit joins a spare inverter and a spare NAND of the decision unit to
the ``res_valid`` register and leaves the NAND's output open.

.. code-block:: text

   nets routed again: spare_eco_example, spare_decision_tielo_0_net, net349
   router violations left: 0
   [INFO ANT-0002] Found 0 net violations.
   placement check passed
   cells unchanged: 49316

``make eco-metal-cepheus_me EDIT=tests/cases/eco/cepheus_me_example.tcl`` did the same with a
spare inverter and a spare NOR of the configuration decoder on its bypass register, in 4.2 s, with
four nets routed again, no router or antenna violation, the placement check passed and all
81,321 cells unchanged. Both edited netlists still prove equal to the RTL (``tools/equiv.sh LEVEL
spare_eco``), as the examples intend. No edited database was extracted, timed or signed off.

Not run
-------

- ``make signoff`` and the steps that only it runs (views and their read-back, flat timing, the
  grid report, idle power).
- ``make bist-netlist``, ``make xcheck``, ``make random-start``, and the scan shift, BIST and
  equivalence fault targets.
- The sign-off record was not renewed (``--record``).
- ``make all`` redrew ``runs/me_engine_routed.png`` and ``runs/cepheus_me_routed.png``. They were
  put back to the release's, which the notes cite.
