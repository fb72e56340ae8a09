First routed pass
=================

Both levels were taken from placement to GDS for the first time: scan chains stitched by
location, clock trees, global and detailed routing, antenna repair, fill, extraction and the GDS
merge. The engine was routed first, with its LEF and one Liberty view for each corner written in
sessions of their own, and the top then with four instances of it. Every figure below is from
``make`` at the commit named, with ``NUM_THREADS=4`` unless noted, and the sign-off excerpts from
``signoff run`` at that commit.

Engine, first route
-------------------

At ``87407ea`` the engine routed with two Metal2 spacing faults at an SRAM's pin row and 74 antenna
violations on the routed wires, which one more round of diodes and detailed routing cleared. The
sign-off's layout and timing checks then gave::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__00342_/X 11 (at most 8)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]
    fail hold/func/fast_1p32V_m40C: -0.005265 ns (at least 0), scan_in[3] to u_decision.res_data[0]$_DFFE_PP_/SCD

- The SRAM clock pins had been hung straight on tree nets, which broke the fanout limit, and with
  the fanout limit respected they landed on far nets with 1.3 ns of slew. Each SRAM clock pin now
  gets a buffer of its own beside the macro.
- Stitching connected the unloaded scan inputs without a buffer. They now get one, kept from the
  repair steps.
- The flow repaired hold at the slow corner only. Every layout session now reads both corners,
  and after placement every mode (func, shift, mbist), as scenes.

Engine, full sign-off
---------------------

The whole sign-off on the area-reduced engine then failed on four items::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail registers: 89 of 3071 registers' next states differ from the RTL: g_lane[0].u_lane.in_window, ...
    fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines ...' at (122.71, 624.09) in me_engine
    fail port_skew/func/slow_1p08V_125C/clk: 0.63602 ns (at most 0.5), u_regs.penalty[71]$_DFFE_PN0P_/CLK at 1.414, mean 2.05

- Nothing in the engine read ``test_mode``, so the port was removed.
- The register arrays whose bits synthesis names in another order, and a few re-encoded pipeline
  registers, are listed under ``[[retimed]]``. The equivalence checker proves the final netlist
  equal to the RTL with registers free.
- The SRAMs' Metal1 reaches their outline in the GDS but not in their LEF, so a router wire
  0.18 um from the edge passed the router and failed the deck. A Metal1 routing blockage 0.5 um
  beyond each SRAM keeps wires off.
- The tree builder took the root clock gate as quicker than it is, so the ungated branch
  (configuration and BIST registers) arrived 0.6 ns ahead of the gated registers at slow. After
  the tree, buffers at the head of the ungated branch close the gap to under 0.1 ns (six
  buffers, 0.053 ns left at ``0a0841a``).

Top, first route
----------------

- 24 "Off Grid" router faults on TopMetal2: the north taps' centers were rounded to 1 nm. Tap
  edges now land on a 10 nm grid.
- In shift, the TAP's run bit reaches the first synchronizer stage on the core's tree, 2.7 ns
  after the TAP's own registers, and missed hold by 0.40 ns at slow. The multi-mode scenes let
  hold repair see and fix it.
- ``scan_en`` had been timed from the clock's mean arrival, which at the root clock gates left no
  time and grew a chain of rebuffers. It is now timed from the clock source, with its hold untimed
  in layout (it only changes with the clocks stopped).
- With the area-reduced top, sign-off found ``rvec_data[31:27]`` constant and eleven ignored input
  bits plus ``pix_sof`` unread, all as the word formats and the field counting intend, so they are
  listed under ``[[allow]]``, and the clock-domain crossings got their entries. Sign-off's slow
  corner reads 12% more wire capacitance than the flow's extraction, which left the upsampler's
  read multiplexer 0.165 ns short, so the top's routed repair keeps 0.25 ns of setup in hand.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - die (um)
     - 853.44 by 1190.70
     - 3513.76 by 1654.06 (5.81 mm2)
   * - cells at synthesis
     - 21,079
     - 21,754 of its own
   * - scan chains (lengths)
     - 4 (762 to 763)
     - 24 (762 to 1,363)
   * - clock latency at slow, tree builder's figure
     - 1.48 to 1.60 ns
     - 1.29 to 2.96 ns
   * - flow's final slack, worst scene, setup and hold
     - +0.471, +0.069 ns
     - +0.082, +0.071 ns
   * - router violations, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0

The engine's insertion delay is about 1.5 ns against the plan's 1.0 ns. With the kit's fanout
limit of 8, 3,000 registers need five or more buffer levels of about 0.15 ns each at slow behind
the root gate and the pin buffer, so 1.0 ns is out of reach with the tree builder, and the top
balances its engine-facing registers against the 1.5 ns that the views carry.

Top, whole sign-off
-------------------

The first whole run on the top (at ``1eec389``) failed on setup and on both rails' drop::

    fail setup/func/slow_1p08V_125C: -0.48784 ns (at least 0), u_upsampler.write_col[0]$_DFFE_PP0P_/Q to u_upsampler.g_slot[0].g_col[104].u_gate_entry.u_cell/GATE
    fail drop/VDD: 1.3309 % (at most 1), 16 mV at u_engine3 (3083.34, 1037.7)
    fail drop/VSS: 1.6744 % (at most 1), 20.1 mV at u_engine3 (3060.84, 1037.4)

- The setup path ran 1.4 ns edges through the upsampler's column decode. A 0.6 ns slew limit in
  the layout SDC had repair buffer those nets, and the second run passed setup with +0.198 ns.
- The top's TopMetal2 sets went from 15 of 13 um to 27 of 20 um. VDD then passed and VSS fell to
  1.47%. The remaining drop is in the engines' own TopMetal1 straps (4 um at a 45 um pitch),
  which carry the current from the north taps down to the engine centers, because the top's
  TopMetal2 straps run only east to west. Wider engine straps are the next step; they change
  the signed-off engine, so they wait for the next pass. The own grid check, which solves each
  engine on its own grid, gives 1.32% summed over both levels at 1.25 times peak, within 2%,
  but the sign-off's figure is the one that counts.

The second run (at ``2d5832e``) passes every other check, DRC and LVS included. The engines'
clock arrives at its registers 2.07 ns after its pin at slow by the sign-off's figures, the tree
builder's own estimate having been 1.5 ns.

Not run: the extra rules' part 0 of the top's DRC, which had not ended after 21 minutes (the
top now runs the main rules, as a release does).
