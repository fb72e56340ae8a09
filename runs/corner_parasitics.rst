Corner parasitics
=================

Sign-off extracts each level with the kit's rules and the technology LEF's via resistance, and
times the slow corner with maximum RC (capacitance times 1.12) and the fast corner with minimum RC
(times 0.88). The flow's final stage used to extract once at nominal and give that file to every
scene, so the engine's slow view, the top's tree and flat timing all saw nominal wires at slow.
The final stage now writes ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` at both
levels, with the spread carried by the capacitance unit of each file, and keeps ``final.spef`` as
the typical copy. Every reader takes its own corner: the final reports by scene, each engine view
in its own session, flat timing, and the typical-corner power and grid scripts.

Unless a row says otherwise, the figures come from ``make all NUM_THREADS=3`` at ``c3a5d1e``
(the flow has not changed since) and from the make targets named, run at ``7de77bf``. The engine's
layout is the same as before the change (its final DEF is byte for byte the same), so every engine
figure compares one layout. The top was rebuilt, since its RTL (the TAP change at ``2bde541``) and
the engine's views both changed.

Resistance
----------

Comparing the flow's typical file with sign-off's (``scripts/spef_compare.py``) showed that the
flow's extraction had left the vias out. From the floorplan on, the layout database holds the wire
estimates' figures as layer resistance (Via1 at 2 ohms against the LEF's 20, Metal1 at 1.36 ohms a
square against 0.135), and the extraction took its resistance from the rules, which have no via
values. The final stage now sets the LEF's values for the extraction only, extracts with
``-lef_res``, and then puts the database's own values back.

.. list-table:: Engine, typical file against sign-off's (``scripts/spef_compare.py``)
   :header-rows: 1

   * - figure
     - before (``final.spef`` of the base build at ``4df1c28``)
     - after (``c3a5d1e``)
     - sign-off
   * - summed resistance, all nets
     - 1.098 Mohm
     - 5.006 Mohm
     - 4.918 Mohm
   * - summed resistance, clock nets
     - 0.051 Mohm
     - 0.264 Mohm
     - 0.260 Mohm
   * - capacitance, all nets
     - 268.11 pF
     - 268.11 pF
     - 259.54 pF
   * - capacitance, clock nets
     - 8.776 pF
     - 8.776 pF
     - 8.128 pF

The router's extraction still reads 3.3% more capacitance than sign-off's (median net 3.5%, clock
nets 8.0%) from the same rules and layout. No option of the extraction changed that, so the
flow's slow corner is a little more pessimistic than sign-off's.

Engine insertion delay
----------------------

Sign-off gives the engine a clock latency of 2.066 ns at slow (mean of the early and late arrival
at the registers, clock gates and SRAMs left out), where the tree builder had reported 1.41 to
1.52 ns. ``make clock-insertion REFERENCE_SPEF=build/signoff/engine_timing/parasitics/slow_1p08V_125C.spef``
times the same registers at slow step by step, with sign-off's own file from
``signoff run signoff/me_engine.toml --only timing --out build/signoff/engine_timing`` as the last
step::

    step                                             gate in  gate out registers    latest
    placement estimate, no SRAM taps at the root       0.124     0.329     1.431     2.076
    placement estimate, ideal port                     0.124     0.756     2.014     2.263
    nominal extraction, ideal port                     0.104     0.673     1.922     2.158
    maximum RC, ideal port                             0.106     0.712     1.999     2.242
    maximum RC, sg13g2_buf_8 at the port               0.194     0.801     2.088     2.336
    reference file, sg13g2_buf_8 at the port           0.193     0.793     2.065     2.309

The last row reproduces sign-off's figure to 1 ps, so the steps can be read as its parts.

.. list-table:: Where the 0.6 ns come from (mean register arrival at slow)
   :header-rows: 1

   * - cause
     - change (ns)
   * - window SRAM clock buffers on the root gate's output net
     - +0.583
   * - routed extraction against the placement estimate
     - -0.092
   * - maximum RC against nominal
     - +0.077
   * - ``sg13g2_buf_8`` driving ``clk`` (``set_driving_cell`` in the engine's ``func.sdc``)
     - +0.089
   * - sign-off's extraction against the flow's
     - -0.023

The first row is most of it. The tree builder timed the tree before the window SRAMs' clock buffers
were joined to it. Two of them (``u_prev_odd``) climbed to the root gate's own output net to find
their 0.4 ns lead, and with their wires that net carries 113 fF (sign-off's report). The root gate
is ``sg13g2_slgcp_1``, the kit's only clock gate, and it drives that load with a 0.72 ns edge, so
the gate itself takes 0.63 ns and the first tree buffer 0.40 ns. Taken off that net, the same tree
times at 1.431 ns, within the tree builder's 1.41 to 1.52 ns. A buffer behind the root gate, or
SRAM taps one level below it, would win back about half a nanosecond of insertion. That change
belongs to the engine's tree stage and is not made here.

Engine views
------------

The views are written from the functional constraints without their driving cells, so they carry
the tree from an ideal port, and the top's own driver comes on top. ``make clock-insertion`` also
prints the views' clock figures (``scripts/view_clock_arcs.py``, first entry of each table). The
before column is the base build's views (``4df1c28``), on the nominal file with the rules'
resistance.

.. list-table:: Engine timing views (ns)
   :header-rows: 1

   * - figure
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - max clock tree path, rise
     - 2.000
     - 2.135
     - 1.286
     - 1.346
     - 0.865
     - 0.894
   * - min clock tree path, rise
     - 0.965
     - 1.034
     - 0.619
     - 0.637
     - 0.412
     - 0.407
   * - clock to output, largest
     - 3.207
     - 3.405
     - 2.030
     - 2.072
     - 1.337
     - 1.346
   * - setup, largest
     - 0.153
     - 0.089
     - 0.090
     - 0.066
     - 0.053
     - 0.062
   * - hold, largest
     - 1.548
     - 1.658
     - 0.997
     - 1.030
     - 0.662
     - 0.673

The maximum clock tree path is the latest register's arrival without the late derate: the abstract
session's ``report_clock_latency`` gives 2.242 ns at slow with the derate, and 2.242 / 1.05 is
2.135. It lies 0.136 ns above the registers' mean (1.999 ns from an ideal port), which is the
figure that sign-off and the port budgets use. The minimum is the window SRAMs' clock pins.

Top
---

.. list-table:: Top, flow's final report and sign-off
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
   * - final report, base layout, nominal file at both corners
     - +0.243
     - +0.081
   * - final report, rebuilt layout, slow and fast files
     - +0.137
     - +0.039
   * - flat timing, rebuilt layout (``make flat-timing``)
     - +0.137
     - +0.039
   * - sign-off timing, rebuilt layout (engines as their views)
     - +0.301
     - +0.054

The sign-off row is ``signoff run signoff/cepheus_me.toml --only timing --out
build/signoff/top_timing_final``, in which every timing group passed. The flow's own report now
reads the top 0.16 ns worse in setup than sign-off, as it does the engine (below).

On the rebuilt top, flat timing puts the top's registers that face an engine 0.422 ns (slow) and
0.183 ns (fast) after the engines' own boundary registers. The views offer the tree builder only
the earliest and the latest engine register (the minimum and maximum clock tree path), not the
mean, and views that carry more insertion moved the top's registers later. A scratch build of the
top at the same RTL on the base views, timed with the slow and fast files of ``c12e9b1`` (rules'
resistance), gave 0.340 and 0.165 ns. The offset costs setup into the engines and gives it back
out of them, and every crossing meets with margin (below), but the balance target is worth a look
in the top's tree stage.

Flat timing
-----------

``make flat-timing`` now reads the top's and each engine copy's own corner file into every scene,
and its summary lists the worst path across an engine edge in each mode and corner. The setup
column holds the worst max path, recovery checks included::

    mode   corner check   slack  crossing             path
    func   slow  setup   0.276  top to u_engine1     u_reset_sync.stage2$_DFF_PN0_/Q -> u_engine1/u_cand.left_y[7]$_DFFE_PN0P_/RESET_B
    func   slow  hold    0.667  top to u_engine2     scan_in[9] -> u_engine2/u_decision.res_data[4]$_DFFE_PP_/SCD
    func   fast  setup   1.853  top to u_engine0     scan_in[3] -> u_engine0/u_fill.group[213]$_DFFE_PP_/SCD
    func   fast  hold    0.188  top to u_engine3     scan_in[14] -> u_engine3/u_regs.penalty[35]$_DFFE_PN0P_/SCD
    shift  slow  setup  22.749  top to u_engine1     rst_n -> u_engine1/u_cand.left_y[7]$_DFFE_PN0P_/RESET_B
    shift  slow  hold    0.661  top to u_engine2     scan_in[9] -> u_engine2/u_decision.res_data[4]$_DFFE_PP_/SCD
    shift  fast  setup  26.962  top to u_engine1     rst_n -> u_engine1/u_mbist.fail$_DFFE_PN0P_/RESET_B
    shift  fast  hold    0.186  top to u_engine3     scan_in[14] -> u_engine3/u_regs.penalty[35]$_DFFE_PN0P_/SCD
    mbist  slow  setup   0.276  top to u_engine1     u_reset_sync.stage2$_DFF_PN0_/Q -> u_engine1/u_cand.left_y[7]$_DFFE_PN0P_/RESET_B
    mbist  slow  hold    0.667  top to u_engine2     scan_in[9] -> u_engine2/u_decision.res_data[4]$_DFFE_PP_/SCD
    mbist  fast  setup   1.853  top to u_engine0     scan_in[3] -> u_engine0/u_fill.group[213]$_DFFE_PP_/SCD
    mbist  fast  hold    0.188  top to u_engine3     scan_in[14] -> u_engine3/u_regs.penalty[35]$_DFFE_PN0P_/SCD

Over all paths the worst is +0.137 ns of setup (func and mbist at slow) and +0.039 ns of hold
(every mode at fast), each inside the top. The run took 65 s. With ``CLOCK_PERIOD=6.1`` the check
failed as it should, on the whole-design slack and on the reset path across the engine edge::

    func_slow: setup WNS -0.213 ns, TNS -4.526 ns
    func_slow: setup slack -0.074 ns across an engine edge, u_reset_sync.stage2$_DFF_PN0_/Q to u_engine1/u_cand.left_y[7]$_DFFE_PN0P_/RESET_B
    FLAT TIMING FAIL

Engine, flow against sign-off
-----------------------------

.. list-table:: Engine slack (ns)
   :header-rows: 1

   * - run
     - setup
     - hold
   * - final report, nominal file (base build)
     - +0.471
     - +0.069
   * - final report, corner files (``c3a5d1e``)
     - +0.172
     - +0.046
   * - sign-off timing, same layout
     - +0.365
     - +0.077

The flow now reads the engine 0.19 ns worse in setup than sign-off, on the same fetch-address path
(``u_fetch.block_slot[1]`` to ``u_fetch.addr[7]``). Its extra 3.3% of capacitance lands on the long
nets of that path. Reading nominal, it had been 0.11 ns better than sign-off.

Not run or open
---------------

- Whole sign-off was not run at either level, only its timing group (all passed). DRC, LVS,
  antennas and the grid of the rebuilt top were not checked, nor were CI's function checks, the
  equivalence proofs or the netlist simulations on it.
- ``make grid-check`` and ``make idle-power`` were not rerun. They read the typical file by its new
  name, whose resistance now includes the vias.
- The layout database keeps the wire estimates' figures as layer resistance, which the grid check
  may read from ``final.odb``. That was not looked into.
- The SRAM clock taps on the engine's root gate net and the top's balance target are reported, not
  changed, since they are in the tree stages.
