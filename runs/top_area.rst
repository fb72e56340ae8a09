Top area and the BIST compare path
==================================

Run 2 left the top with 39,013 cells, 14,821 of them registers. A hierarchical synthesis put
18,537 cells in the coarse-field upsampler: three rows of 120 coarse vectors of 24 bits and a
360-to-1 read multiplexer. The worst estimated path at both levels ran from an SRAM's
``A_DOUT`` through the BIST controller's compare into its fail registers, and the top needed a
placement fence at each SRAM to meet it::

    [FLOW-046] the latest path runs from u_above_ram.u_macro/A_DOUT[11] to u_mbist.lane_fail[1]$_DFF_PP0_/D

Fixes:

- The upsampler stores each coarse vector clamped to x within [-62, 62] and y within [-30, 30]
  (13 bits) and sends twice the stored value. The engine clamps every candidate center to
  +-123 and +-59, so the refined vectors are equal to those of doubling with saturation. A
  script checked every 12-bit value, and the bench's edges case fails when the bound moves.
- The BIST controller captures the read data straight from ``A_DOUT`` and compares a cycle later.
- The engine's root clock gate stays open through a core reset, so a BIST run cut by reset ends
  with the SRAM clocked while all its enables are low.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top cells
     - 39,013
     - 32,498
   * - top registers
     - 14,821
     - 10,964
   * - upsampler cells (alone)
     - 17,805
     - 10,413
   * - top placed WNS (ns)
     - +0.185
     - +0.632
   * - engine placed WNS (ns)
     - +0.299
     - +0.579
   * - die (mm2)
     - 8.57
     - 8.08

The die is still over the 7 mm2 outline.
