Cepheus-ME integration notes
============================

Cepheus-ME is delivered as one hard block, ``cepheus_me``, with its four engines
(``me_engine``, instances ``u_engine0`` to ``u_engine3``) placed and routed inside it. The
first-cut outline is about 3.85 by 1.66 mm, and the plan's floorplan section gives its
derivation. Every signal pin is on the south edge, toward the memory controller and the
interpolator. The block takes one supply from the chip's core ring at five TopMetal2 taps
per rail. It routes signals up to TopMetal1 and carries its grid on Metal5, TopMetal1 and
TopMetal2, so no chip-level wiring is planned over it.

What is seen at the ports and registers, including the field sequence and every register,
is set by the Cepheus-ME interface specification. These notes cover what the chip
integrator needs beyond it.

Hand-off views
--------------

The Makefile builds every view from the final routed databases. None has been built yet.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block's layout, with the four engines merged in
   * - abstract LEF
     - outline, pins, supply taps and routing obstructions of ``cepheus_me``, and the
       partition abstract of ``me_engine`` as placed inside it
   * - Liberty
     - a timing model of the block for each corner, slow (1.08 V, 125 C) and fast
   * - netlist
     - the final Verilog netlist, with the engines as instances of ``me_engine``
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one constraint file for each mode, ``func``, ``shift`` and ``mbist``
   * - pin order
     - the flow's pin order file, which fixes the place of every pin
   * - grid reports
     - per-rail static drop and current density on the routed block, at 1.25 times peak
       power (the script that makes them is to come)

Pins
----

Every signal pin is on the south edge. The four SRAMs of the top stand against that edge in
two pairs at its west and east ends, and the pins take the edge between them. From west to
east the groups are placed as below. The exact order of the bits is in the flow's pin order
file, which is the agreed pin order.

.. list-table::
   :header-rows: 1

   * - place, west to east
     - group
     - signals
   * - west end
     - none (SRAM pair)
     - 
   * - next to the west pair
     - temporal vectors and configuration in
     - ``tvec_valid``, ``tvec_ready``, ``tvec_data[31:0]``
   * - 
     - coarse vectors in
     - ``cvec_valid``, ``cvec_ready``, ``cvec_data[31:0]``
   * - middle
     - pixels, with the core clock and reset at the center
     - ``pix_valid``, ``pix_ready``, ``pix_data[255:0]``, ``pix_engine[1:0]``,
       ``pix_frame``, ``pix_sof``, ``clk``, ``rst_n``
   * - 
     - test
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
       ``scan_in[23:0]``, ``scan_out[23:0]``
   * - next to the east pair
     - refined vectors out
     - ``rvec_valid``, ``rvec_ready``, ``rvec_data[31:0]``
   * - east end
     - none (SRAM pair)
     - 

Supply
------

The block has one supply (``VDD`` and ``VSS``) at the kit's core voltage. Each rail enters at five TopMetal2 taps
from the core ring, three at the south edge's quarter points and two at the north edge's
thirds.

.. list-table:: Tap positions, from the west edge of the first-cut outline
   :header-rows: 1

   * - edge
     - positions
   * - south
     - about 0.96, 1.92 and 2.88 mm
   * - north
     - about 1.28 and 2.56 mm

Inside the block the static drop stays within 2% per rail at 1.25 times peak power, counted
from the taps. The drop in the ring and the package is the chip's. Each tap can carry 30%
of its rail's current, and no tap may be left out. The peak and idle power figures come
from the testbench's workload and idle activity and are not yet measured.

Port timing
-----------

Every port is registered next to its pin, so each budget is a single register-to-pin path.
Budgets are relative to ``clk`` at its pin, or to ``tck`` for the test pins. Each input is
modeled as driven by the kit's ``sg13g2_buf_2``, and each output drives 15 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
   * - ``pix_valid``, ``pix_data``, ``pix_engine``, ``pix_frame``, ``pix_sof``
     - in
     - 2.6 ns input delay
   * - ``cvec_valid``, ``cvec_data``, ``tvec_valid``, ``tvec_data``, ``rvec_ready``
     - in
     - 3.2 ns input delay
   * - ``pix_ready``, ``cvec_ready``, ``tvec_ready``, ``rvec_valid``, ``rvec_data``
     - out
     - 2.9 ns output delay
   * - ``scan_in``, ``tms``, ``tdi``
     - in
     - 10 ns input delay on ``tck``
   * - ``scan_out``, ``tdo``
     - out
     - 10 ns output delay on ``tck``

The test pins get a quarter of the ``tck`` period on each side. ``rst_n``, ``trst_n``,
``test_mode`` and ``scan_en`` are not timed against a clock. ``rst_n`` and ``trst_n``
assert asynchronously and are released through synchronizers, and ``test_mode`` and
``scan_en`` are static in each mode.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
   * - ``clk``
     - 6.45 ns (155 MHz) at the slow corner
     - 0.2 ns and 50 ps
   * - ``tck``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 0.2 ns and 50 ps

``clk`` enters at the middle of the south edge and drives the whole block through its own
tree. ``tck`` always runs the TAP and, in scan shift, every scanned register.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - use
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - normal operation, BIST idle
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift on ``tck``, reset synchronizer bypassed
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0
     - memory BIST on ``clk``, started and read through the TAP

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - scope
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - every ``clk`` register of the block except the core's copy of the TAP's run bit,
       including an unfinished BIST run
   * - ``trst_n``
     - 80 ns
     - the TAP alone (traffic and a BIST run go on)

``clk`` must run while ``rst_n`` is low, because the core's copy of the TAP's BIST run bit
has no reset and settles in those cycles. The ready outputs are low from the assertion of
``rst_n`` until two cycles after its synchronized release. At power-up both resets must be
applied, with ``trst_n`` asserted no later than ``rst_n`` ends. The interface
specification (Resets) states what each reset alone clears and leaves.

Port rules
----------

The handshakes, the field sequence and the layout of a pixel beat are set by the interface
specification (Top ports). The memory controller must keep two rules that matter for the
integration:

- Pixel beats arrive in strict rotation over the engines, 0, 1, 2, 3, starting with engine 0
  at ``pix_sof``. Each engine's beats alternate previous and next frame for every four-line
  group, in the column and line order that the specification gives. Another order can stop
  the stream for good, because the block holds only one beat per engine beside its fill
  register and about one block row of results, and only ``rst_n`` then clears it.
- Lines and columns outside the picture arrive padded with the clamped picture pixel.

Each stream is held at its field mark until the field before has drained. A bypassed field
is accepted and dropped whole on all three streams, and no refined vector is sent for it.

Test access
-----------

The TAP follows IEEE 1149.1. Its instructions, codes and data registers (IDCODE,
MBIST_CTRL, MBIST_STATUS, BYPASS) are in the interface specification (Test access port).

Scan
~~~~

There are 24 scan chains, shifted on ``tck`` with ``test_mode`` and ``scan_en`` high. With
``test_mode`` high the reset synchronizer is bypassed, so ``rst_n`` acts directly on the
registers that it resets. Each engine's four chains run between four of the top's
``scan_in`` and ``scan_out`` pins, and chain ``i`` of engine ``e`` is top chain ``4e + i``. The chain lengths are fixed by scan stitching and are
not yet known.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
   * - 0 to 3
     - ``u_engine0``
   * - 4 to 7
     - ``u_engine1``
   * - 8 to 11
     - ``u_engine2``
   * - 12 to 15
     - ``u_engine3``
   * - 16 to 23
     - the top's own registers

Memory BIST
~~~~~~~~~~~

One run tests all 20 SRAMs at once, the top's four and each engine's four. A run is
started and read through the TAP:

#. Select MBIST_CTRL and update ``run`` to 1. If it is already 1 from an earlier run,
   update it to 0 first, since only a rising edge starts a run.
#. The run begins at the next field boundary with the previous field drained, or at once
   when the block is idle after reset. The streams stay held at their marks until it ends.
#. Select MBIST_STATUS and shift it out until the five done bits are set, then read the
   five fail bits.

A falling edge of ``run`` does nothing, so a TAP reset never starts or stops a run. Done and
fail stay until the next run or a core reset. SRAM contents after a run are undefined, and
the next field starts from its own data. The run length and the March sequence are in the
interface specification (Memory BIST).
