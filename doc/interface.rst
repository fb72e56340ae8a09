Cepheus-ME interface specification
==================================

Cepheus-ME refines the block motion vectors of one interlaced-to-progressive field for a
frame-rate converter. It takes the previous and next frames as a pixel stream, a coarse
vector field and the previous field's refined vectors, and returns one refined vector for
every 8x8 luma block in raster order. Four identical engines (``u_engine0`` to
``u_engine3``, module ``me_engine``) each refine one quarter-width stripe. The top
(``cepheus_me``) splits the streams, builds the candidates, merges the results and decodes
configuration.

This document states what is seen at the ports and registers of both levels, fully enough
to verify the design from it. The reference model in ``model/`` follows it bit for bit.

Picture and vectors
-------------------

The picture is ``4B`` blocks wide and ``R`` block rows high, with ``B`` blocks per stripe
and both set by configuration. At 1080p ``B`` is 60 and ``R`` is 135 (1920 by 1080
pixels). Block ``(bx, by)`` has its first pixel at ``(8 bx, 8 by)``. Stripe ``e`` holds
block columns ``B e`` to ``B e + B - 1``.

A vector is the half-motion from the interpolated field to each reference, in quarter
pels, with x positive to the right and y positive downward. The previous-frame patch of a
block lies at ``p - v`` and the next-frame patch at ``p + v``.

.. list-table:: 32-bit stream word
   :header-rows: 1

   * - bits
     - vector (type 00)
     - configuration write (type 01)
     - field marker (type 10)
   * - 31:30
     - ``2'b00``
     - ``2'b01``
     - ``2'b10``
   * - 29:27
     - ignored on input, 0 on output
     - target: 0 to 3 engine ``e``, 4 every engine, 7 the top
     - ignored
   * - 26:24
     - ignored on input, winning candidate type on output
     - ignored
     - ignored
   * - 23:12
     - y, two's complement
     - 23:20 ignored, 19:16 register address
     - ignored
   * - 11:0
     - x, two's complement
     - with 15:12, the register data (15:0)
     - ignored

Type ``2'b11`` is reserved. On the temporal stream it is accepted and dropped wherever it
stands, and is never counted as a vector. After a field's configuration writes it opens the
field as a vector would. On the coarse stream it is treated as a vector.

Refinement
----------

Each block is refined from eight candidate vectors. The engine clamps each candidate's
center to x within [-123, 123] and y within [-59, 59], then evaluates the nine positions
``center + (dx, dy)`` with ``dx`` and ``dy`` in {-1, 0, 1}. The chosen vector is the
position of lowest cost, and its candidate type goes with it.

.. list-table:: Candidate types, in evaluation order
   :header-rows: 1

   * - type
     - name
     - value for block ``(bx, by)``
   * - 0
     - zero
     - (0, 0)
   * - 1
     - left
     - chosen vector of ``(bx - 1, by)``; at a stripe's first column the chosen vector
       of ``(bx - 1, by - 1)``, which is (0, 0) where ``bx = 0`` or ``by = 0``
   * - 2
     - random
     - the left value plus the update-table offset picked by the engine's LFSR
   * - 3
     - above
     - chosen vector of ``(bx, by - 1)`` in this field, (0, 0) in row 0
   * - 4
     - previous co-located
     - previous field's vector of ``(bx, by)``
   * - 5
     - previous below-right
     - previous field's vector of ``(bx + 1, by + 1)``, (0, 0) past the last column or
       row
   * - 6
     - coarse covering
     - twice coarse vector ``(bx >> 1, by >> 1)``
   * - 7
     - coarse diagonal
     - twice coarse vector ``(cx + sx, cy + sy)``, with ``sx`` = +1 for odd ``bx`` and -1
       for even, ``sy`` alike from ``by``; (0, 0) outside the coarse field

The left value used in types 1 and 2 is the unclamped chosen vector. Doubling saturates
each component to [-2048, 2047]. The coarse field is ``2B`` vectors wide and
``ceil(R / 2)`` high. A candidate that is (0, 0) by these rules keeps its own type.

Random update
~~~~~~~~~~~~~

Each engine has a 16-bit Galois LFSR. At every field start it is loaded with
``seed ^ (stripe << 14)``, where ``seed`` is engine register 8 and ``stripe`` the index
sent with the field start, and a load value of zero is replaced by 1. Before each block's
random candidate is formed, the LFSR steps once::

    next = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000)

The offset is then taken from ``next[2:0]``:

.. list-table:: Update table (quarter pels)
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (dx, dy)
     - (2, 0)
     - (-2, 0)
     - (0, 2)
     - (0, -2)
     - (6, 0)
     - (-6, 0)
     - (0, 5)
     - (0, -5)

Cost
~~~~

For a position ``v = (vx, vy)`` and the block's pixels ``(x0 + i, y0 + j)``, ``i`` and
``j`` from 0 to 7, each frame is sampled at quarter-pel coordinates::

    previous: qx = 4 (x0 + i) - vx    qy = 4 (y0 + j) - vy
    next:     qx = 4 (x0 + i) + vx    qy = 4 (y0 + j) + vy

With ``X = qx >> 2``, ``fx = qx & 3`` and ``Y``, ``fy`` alike (arithmetic shift), the
interpolated sample is::

    h(r) = (4 - fx) P[r][X] + fx P[r][X + 1]
    s    = ((4 - fy) h(Y) + fy h(Y + 1) + 8) >> 4

``P`` is the frame with its coordinates clamped into the picture, which is how the memory
controller pads off-picture lines and columns. The block's SAD is the sum of
``|s_previous - s_next|`` over the 64 samples (0 to 16,320), and its cost is
``SAD + penalty[type]``, with ten-bit penalties from engine registers 0 to 7.

The minimum is taken over candidates in type order. Within a candidate the center
(``dx`` = ``dy`` = 0) is taken first, and the other eight positions follow in the order
``dy`` = -1, 0, 1 and, within that, ``dx`` = -1, 0, 1. A later position replaces the best
only with a strictly lower cost, so the first minimum in this order wins. Where the center
ties for the lowest cost of its candidate, the center is kept, as on a flat area.

Releases up to 1.1 take the positions of a candidate in the row order alone, with the center
fifth. Where all nine positions tie, the corner at (-1, -1) from the center wins there, so on
a flat area each block takes its left value minus (1, 1) when the left candidate is the
cheapest.

Top ports
---------

Every port is on the south edge. Inputs are sampled and outputs driven on the rising edge
of ``clk``, from and into registers at the pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 155 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low asynchronously
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - pixel beat handshake
   * - ``pix_data``
     - in
     - 256
     - four lines of one 8-pixel column of one frame
   * - ``pix_engine``
     - in
     - 2
     - the engine that the beat is for
   * - ``pix_frame``
     - in
     - 1
     - 0 previous frame, 1 next frame
   * - ``pix_sof``
     - in
     - 1
     - first beat of a field
   * - ``cvec_valid``, ``cvec_ready``, ``cvec_data``
     - in, out, in
     - 1, 1, 32
     - coarse vectors, after a field marker
   * - ``tvec_valid``, ``tvec_ready``, ``tvec_data``
     - in, out, in
     - 1, 1, 32
     - field marker, configuration writes, then the previous field's vectors
   * - ``rvec_valid``, ``rvec_ready``, ``rvec_data``
     - out, in, out
     - 1, 1, 32
     - refined vectors in raster order
   * - ``tck``
     - in
     - 1
     - test clock, 25 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asserted low asynchronously
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1, 1, 1
     - test access port
   * - ``test_mode``
     - in
     - 1
     - 1 clocks every scanned register from ``tck`` and bypasses the reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains, 0 with ``test_mode`` high captures (see Scan)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan chains; 4e to 4e+3 run through engine ``e``, 16 to 23 through the top

Every handshake transfers a word in a cycle where valid and ready are both high. Valid
never depends on ready, and a valid word is held unchanged until it is taken. Ready may
rise and fall in any cycle. In functional use ``test_mode`` and ``scan_en`` are low.

Field sequence
~~~~~~~~~~~~~~

A field is sent as three streams, each opened by its own mark:

- pixels: the beat with ``pix_sof`` high, then the rest of the field's beats;
- coarse vectors: a field marker, then ``2B ceil(R / 2)`` vectors in raster order;
- temporal vectors: a field marker, any number of configuration writes, then
  ``4B R`` vectors of the previous field in raster order.

The top holds each stream at its mark (the marked word is not accepted) until the field
before it has drained, meaning its last refined vector has left on ``rvec`` or, for a
bypassed field, that the last word of each of its three streams has been taken. It then takes
the temporal marker, applies the configuration writes that follow it in order, and opens
the field at the first temporal word that is not a configuration write. At that point
each engine gets its field start, and the pixel and coarse marks are accepted. Every
register therefore changes between fields. After reset each stream waits at its first
mark, and the first field needs no drain. A field marker must be followed by the field's
configuration writes, if any, and then by at least one vector.

While the top control register has bypass set when the field opens, that whole field is
accepted and dropped on all three streams, and no refined vector is sent for it. A bypassed
field must still carry its full length at the current ``B`` and ``R`` on every stream
(``80 (B + 8) R`` beats, the coarse marker and ``2B ceil(R / 2)`` vectors, and ``4B R``
temporal vectors), because the top counts each stream to that length rather than looking
ahead for the next mark. The engines and the top's data path stay stopped. A later packet
that clears bypass is always reached, since the temporal stream keeps moving.

Between fields, and through a bypassed field, the engines and the top's data-path units
are stopped at their root clock gates and every SRAM is deselected. Only the configuration
decoder, the TAP, the port handshakes and each engine's ungated branch (its port registers
for ``eng_active``, configuration and BIST, its configuration registers and its BIST
controller) keep their clocks.

Pixel beats
~~~~~~~~~~~

Line ``j`` (0 to 3) of a beat is ``pix_data[64 j + 63 : 64 j]``, and pixel ``i`` (0 to 7)
of a line is bits ``8 i + 7 : 8 i`` of it, leftmost pixel first.

For each block row ``by`` each engine needs columns ``-4`` to ``B + 3`` of its stripe,
where column ``c`` of stripe ``e`` holds picture pixels ``8 (B e + c)`` to
``8 (B e + c) + 7``. Each column covers the 40 lines from ``8 by - 16`` to ``8 by + 23``
of both frames, in beats of four lines: previous lines 0 to 3 of the column, next lines 0
to 3, previous lines 4 to 7, and so on to next lines 36 to 39. That is ``20 (B + 8)``
beats an engine per block row. Lines and columns outside the picture carry the clamped
picture pixel.

The beats of the four engines must arrive in strict rotation, engine 0, 1, 2, 3, 0 and so
on, starting with engine 0 at ``pix_sof``, and each engine's beats must alternate
previous and next frame as listed. This is a port rule. Another order can stop the stream
for good, because the splitter holds only one beat per engine beside its fill register and
the output merge holds only about one block row.

Configuration
~~~~~~~~~~~~~

.. list-table:: Top registers (target 7)
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0
     - ``stripe_blocks``
     - 5:0
     - 60
     - ``B``, blocks per stripe, 1 to 60
   * - 1
     - ``block_rows``
     - 7:0
     - 135
     - ``R``, block rows, 1 to 135
   * - 2
     - ``control``
     - 0
     - 0
     - bypass

.. list-table:: Engine registers (targets 0 to 4)
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0 to 7
     - ``penalty``
     - 9:0
     - 0
     - cost added to candidates of type 0 to 7
   * - 8
     - ``seed``
     - 15:0
     - ``16'hACE1``
     - LFSR seed

Writes to other addresses, to bits outside those listed, and to targets 5 and 6 are
ignored. A value outside a register's range gives undefined results.

The top forwards engine writes over each engine's configuration port. At each field open
it also writes ``stripe_blocks`` to engine address 9 and then the field start, address 15
with the stripe index in data bits 1:0, to every engine.

Refined vectors
~~~~~~~~~~~~~~~

``rvec_data`` carries x and y of the chosen vector, the type of the candidate it came
from in bits 26:24, and zeros in bits 31:27. Each non-bypassed field gives exactly
``4B R`` words in raster order. Stripe 0's vectors leave as they are decided, so the
longest gap between consecutive vectors of stripe 0 within a block row is the engine's
block time.

With the beats in rotation and no back-pressure, a block takes at most 112 cycles in the
steady state of a block row at nine lanes, and 260 at three. The engine is built with three
lanes, the size set from the first synthesis, so 260 cycles is the limit of this design.

Engine ports
------------

Every engine port is on its south edge and registered next to its pin on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the top's synchronized reset
   * - ``eng_active``
     - in
     - 1
     - 1 from field open until the field has drained; 0 stops the engine at its root gate.
       It may rise before or after the field-start write, and a field's fill groups and
       candidates may follow that write from the next cycle on
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - fill group handshake
   * - ``fill_data``
     - in
     - 256
     - previous line r, previous line r + 1, next line r, next line r + 1, from bit 0 up
   * - ``fill_row_start``
     - in
     - 1
     - the group is the first of a block row
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - candidate handshake
   * - ``cand_type``, ``cand_data``
     - in
     - 3, 24
     - candidate type and vector (y in 23:12, x in 11:0)
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 16
     - register write, taken in every cycle that ``cfg_valid`` is high
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 32
     - chosen vector word, as on ``rvec_data``
   * - ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the engine's four scan chains
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse that starts a BIST run of the four window SRAMs
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - run finished, and a miscompare seen; both cleared by a start and by reset

The fill groups of a block row are sent column by column from column -4 to ``B + 3``,
and within a column for ``r`` = 0, 2, to 38: ``20 (B + 8)`` groups, the first with
``fill_row_start`` high.

For each block of its stripe in raster order the engine takes its candidates in this
order: left (only at the stripe's first column), above, previous co-located, previous
below-right, coarse covering, coarse diagonal. ``cand_type`` names each one, and the
engine checks nothing against the order.

Address 9 of the engine holds ``B`` (5:0, reset 60) and a write to address 15 is the
field start. Neither is reachable from a configuration packet.

Ordering and conflicts
----------------------

- Window reads against fill writes: each window SRAM does one access a cycle, and the
  engine never writes a slot that a block still to be decided will read. A fill group for
  a column waits until the block that last reads the slot's old column has issued its
  reads, and the first group of a block row waits until the previous row's last read.
- Above-row entry: an entry is read as the above candidate of ``(bx, by + 1)`` only after
  ``(bx, by)``'s chosen vector is written, and written again only after that read. The
  last vector of stripe ``e - 1`` in a row is also held for stripe ``e``'s first block of
  the next row. Engine ``e - 1``'s result waits while the previous copy is unread.
- Previous-field rows: a previous-field vector is read only after it has arrived on the
  temporal stream, and an entry is overwritten by the same column two rows later only
  after both blocks that use it have taken their candidates. The temporal stream waits
  for that, never the other way round.
- Coarse rows: a coarse vector is read only after it has arrived, and a row is replaced
  only after the last block row that uses it has taken its candidates. The coarse stream
  waits.
- Reorder buffer: each block column has one entry. An engine's result waits while its
  entry still holds the previous row's unsent vector, and the merge sends an entry only
  once it is written. Reads and writes of the same entry are never in one cycle.
- BIST against functional access: a run starts only at a field boundary with the
  previous field drained, and holds every stream at its mark until it ends.
- Configuration against refinement: packets are applied only between fields, as above.

Test access port
----------------

The TAP keeps IEEE 1149.1's controller states, edges and register rules, with a four-bit
instruction register, which captures ``4'b0001`` and is loaded with IDCODE by ``trst_n`` and
in Test-Logic-Reset. It has no boundary-scan register and no EXTEST, SAMPLE or PRELOAD, and
its IDCODE's manufacturer field (bits 11:1) is 0.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``4'b0001``
     - 32 bits, ``32'h0CE9_0001``
   * - MBIST_CTRL
     - ``4'b1000``
     - 1 bit, ``run``; captures its own value, updated at Update-DR, cleared only by
       ``trst_n`` (Test-Logic-Reset through ``tms`` leaves it)
   * - MBIST_STATUS
     - ``4'b1001``
     - 10 bits, captured: done of the top and of engines 0 to 3 (bits 0 to 4), fail alike
       (bits 5 to 9)
   * - BYPASS
     - ``4'b1111`` and every other code
     - 1 bit, captures 0

The instruction and ``run`` update on the falling edge of ``tck`` in Update-IR and
Update-DR, and the instruction returns to IDCODE on the falling edge in Test-Logic-Reset, as
the standard asks. Every register shifts least significant bit first. ``tdo`` changes on the
falling edge of ``tck``, and is 0 outside Shift-DR and Shift-IR.

Memory BIST
~~~~~~~~~~~

A rising edge of ``run``, seen in the ``clk`` domain, requests a run of every SRAM at
once: the top's four and each engine's four. The request waits for a field boundary with
the previous field drained (or for the idle state after reset), and the streams stay
held at their marks until the run ends. Where the request and the next field's marker
meet, the run takes that boundary or the next one. Rising edges of ``run`` during a run
request one more run, which starts when it ends. A falling edge of ``run`` does nothing, so
a TAP reset never starts or stops a run.

Each controller runs March C- over all 256 words of its SRAMs in parallel, with all-zero
and all-one words: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
down (r0). Every SRAM gets one cycle with ``A_MEN`` and ``A_BIST_MEN`` both low before
and after ``A_BIST_EN`` changes. A run takes at most 2,600 cycles of ``clk`` from its
start to done. Done and fail stay until the
next run or a core reset. SRAM contents after a run are undefined, and the next field
starts from its own data as always.

Scan
----

Both levels are full scan. Every register is on a chain except the TAP's 66 registers, which run
on ``tck`` alone and are held in reset by ``trst_n`` during a scan test. With ``test_mode`` high
each rising edge of ``tck`` does the following, and the engine alone behaves the same with its
``clk`` in place of ``tck``.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - chain registers
   * - 1 (shift)
     - every chain moves one place toward ``scan_out``, whatever the clock gates' enables
   * - 0 (capture)
     - a register takes its functional input where every clock gate on its clock is enabled, and
       keeps its value otherwise

A capture pulse acts as one ``clk`` cycle of the core from the loaded state, with the inputs
that the tester holds. Registers with a reset take their reset values while ``rst_n`` is low,
in shift and in capture alike. The SRAMs are read and written at every pulse as the loaded registers direct, so
their contents after a scan test are undefined, and a register at an SRAM output captures the
word of the last read. A BIST controller takes one step at a capture pulse, like the rest of the
core, and the TAP starts no run while ``trst_n`` is low.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 4 cycles of ``clk``
     - every ``clk`` register of both levels, including the engines and an unfinished
       BIST run; readies go low at once and rise no earlier than the third rising edge
       of ``clk`` after the release
     - the TAP and its ``run`` bit; the two synchronizer stages and the core's copy of
       ``run``, which have no reset; SRAM contents
   * - ``trst_n``
     - 80 ns
     - the TAP controller, its instruction and ``run``, and the synchronized copies of
       BIST status in the ``tck`` domain
     - everything on ``clk``: traffic and a BIST run go on

No port accepts a transfer while the logic behind it is in reset. The first field after
``rst_n`` starts with the register reset values. A ``rst_n`` release with ``run`` high
starts no run, because the core's copy of ``run`` follows it through reset without a
reset of its own, so the four ``clk`` cycles let it settle. At power-up both resets must
be applied, ``trst_n`` no later than ``rst_n`` ends. ``trst_n`` must be released with ``tms``
high, so that the TAP controller stays in Test-Logic-Reset whatever ``tck`` does at the release.

``rst_n`` is synchronized once at the top, and the engines get the synchronized reset.
With ``test_mode`` high the synchronizer is bypassed, and ``rst_n`` acts on the core registers at
once.
