Closure runs
============

These runs took both levels from the layouts of ``ad4dd31`` (engine SIGNOFF PASS, top SIGNOFF
FAIL on the VSS drop alone) to the layouts that the release run builds. Every run is at four
threads, with ``make all`` and ``signoff run`` from the project's root.

VSS drop at the top
-------------------

The top's sign-off at ``2d5832e`` read::

    fail drop/VSS: 1.4744 % (at most 1), 17.7 mV at u_engine3 (3060.84, 1037.4)

The grid report of that layout (``grid_before.rst``) shows why. Each north tap carries about a
third of its rail, and the top's TopMetal2 straps run east to west only, so that current reaches
the south of the die through the engines' TopMetal1 straps, 4 um at a 45 um pitch. The plan's
Power grid section sizes them for that current at 14 um.

- The first attempt built 14 um straps in the grid builder and capped the rail stacks with
  ``-max_columns 10``. That caps the cuts, not the metal: the stacks stayed 14 um wide on
  Metal2 to Metal5, and their TopVia1 arrays landed beside those of the Metal5 straps. The
  router left 333 violations (245 cut spacing and 72 cut shorts on TopVia1).
- The straps are now widened after the grid is built (``widen_strap_pins``), with their pin
  shapes, so the stacks below keep a 4 um strap's width. The engine routed with no violation.
- At the top, the channel straps took the first TopMetal1 to TopMetal2 via of each net, now
  the engines' 14 um one, and the router left 747 violations (624 TopVia2 cut spacing). The
  channel straps now take the band straps' 4 um via. With the shorter band tried below, 90
  TopVia2 spacing faults then appeared where the band's own strap and a channel strap crossed
  the same TopMetal2 strap, and the channel straps now skip crossings that have a via.

.. list-table:: Sign-off drop at peak, top, engines loaded with their own runs' power
   :header-rows: 1

   * - rail
     - ``2d5832e``, 4 um engine straps
     - 14 um engine straps
     - share
   * - VDD
     - under 1.0%
     - 0.570%, 6.83 mV at ``u_engine0``
     - 1.0%
   * - VSS
     - 1.474%, 17.7 mV at ``u_engine3``
     - 0.776%, 9.31 mV at ``u_engine3``
     - 1.0%

The new figures come from ``signoff run signoff/cepheus_me.toml --only power,ir`` at
the layout of ``1339e5f``, with the engine's whole run (SIGNOFF PASS) in ``build/signoff/me_engine``
and each engine counted at that run's 50.45 mW (230.5 mW in all). Both rails keep more than the
10% of their share in hand that the difference between the own grid model and sign-off asks.
A top run without the engine's whole run, or with a rebuilt engine GDS (its header carries the
date of writing), counts the engines at no power and reads about 0.15%.

Engine pin order and clock tree
-------------------------------

The engine's pins were placed by the pin placer, which sees only the engine. They now come from
``flow/me_engine/pins.cfg``, with the clock group in the middle of the south edge, the candidate,
configuration and test groups in the west half and the fill and result groups in the east half.
The tree builder's insertion went from 1.43 to 1.55 ns down to 1.33 to 1.46 ns with the centered
clock pin. Two shallower trees were then tried at the tree stage, from the same placement:

.. list-table:: Engine tree at slow, tree builder's figures
   :header-rows: 1

   * - tree
     - buffers
     - levels
     - latency (ns)
     - registers apart, by the timer (ns)
   * - flow's tree (clusters of 8 within 60 um, ``buf_2`` to ``buf_16``)
     - 1,027
     - 7 to 8
     - 1.33 to 1.46
     - 0.318
   * - clusters within 120 um, no ``buf_2``
     - 756
     - 7 to 9
     - 1.41 to 1.52
     - 0.307
   * - ``buf_8`` and ``buf_16`` only
     - 902
     - 7 to 11
     - 1.40 to 1.54
     - 0.341

Both were later, so the flow's tree stays. Sign-off reads the engine's insertion as 1.48 ns at
slow (the mean arrival at the port registers), where ``2d5832e``'s engine read 2.07 ns. Most of
that difference was two SRAM clock buffers on the root gate's output (run record Corner
parasitics). SRAM clock buffers now never join the root net.

Capacitance margin
------------------

The engine's first whole run on the new layout failed one item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.u_next_even/A_DOUT[42] 65.92 fF (at most 64)

Sign-off reads the slow corner's wire capacitance 12% above the extraction, and repair held
only 10% in hand. Both levels now repair with a capacitance margin of 20%.

Shorter band
------------

The band sits at about 54% against the partitions' 62%, so it was tried once at 60% of its free
area: 357.0 um tall instead of 415.4 um, and a 5.61 mm2 die.

.. list-table:: Top, band at 50% and 60%
   :header-rows: 1

   * - figure
     - 50%
     - 60%
   * - gcell edges over the adjusted capacity at global route
     - 2,864
     - 10,426 (all with free tracks)
   * - setup at the route stage, flow
     - +0.388 ns
     - +0.403 ns
   * - router violations
     - 0
     - 0
   * - setup at sign-off (``--only slack``)
     - +0.203 ns
     - -0.080 ns, -0.007 ns after the timing ECO

The 60% band failed on input port paths into the stream splitter's and the configuration
decoder's port registers::

    fail setup/func/slow_1p08V_125C: -0.079637 ns (at least 0), pix_valid to u_stream_split.u_pins.u_gate_entry1.u_cell/GATE
    fail setup/func/slow_1p08V_125C: -0.006931 ns (at least 0), tvec_data[0] to u_cfg_decoder.u_pins.entry0[0]$_DFF_PP0_/D

Each path held hold buffers (``sg13g2_dlygate4sd3_1``, 0.7 to 0.87 ns each at slow) that the
route stage had put in for the port registers clocked later than the mean. The band stays at
50%.

Timing ECO at the top
---------------------

The route stage repairs on global-route estimates, which read the port paths about 0.2 ns faster
than the final extraction at maximum RC. The top now has an ECO stage (``flow/cepheus_me/eco.tcl``)
that extracts the routed layout at each corner, repairs setup by sizing and buffering, legalizes
the new and resized cells with the others held, and routes their nets again. On the 60% band it
took the flow's slow setup from -0.251 to -0.095 ns. A first version also padded hold on
endpoints that met it, which put 519 buffers in and made one port path worse, so hold is now
repaired there only where it fails.
