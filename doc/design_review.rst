Cepheus-ME design review
========================

Before design work the plan was reviewed against the requirements by reviewers who had no
part in it and were given only the requirements and the plan. They worked concrete cases
through it step by step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, the design's own hazards), recomputed
its budgets and reported only faults that they could show with a failing case. Their
findings are DR-1 to DR-10. A later reading of the plan and the requirements gave SR-1 to
SR-4, which changed the port rules, the BIST start, bypass and the edge candidates. The plan and
the interface specification were changed for every finding, and where a later finding
replaced an earlier fix, the earlier row states the fix as it now stands. SR-5 was found by
reasoning on the tie rule after release 1.1 had been signed off. Release 1.2 fixed it as a
metal-only ECO of the engine, and from release 1.3 the RTL carries the fix.

The last column names the run that must show each fix holds. None of these runs had been
made when the table was written, and their results go in ``runs/``. The SR-5 row says which of
its runs have been made.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1 Fill writes could not be fed through a 64-bit fill port
     - Every read cycle uses all four window SRAMs, so the writes had to land in the
       12-cycle loop bubble and in 13 taken cycles, about four words a cycle. A 64-bit port
       brings one word a cycle, so each engine would have had to hold 33 to 55 words (2,100
       to 3,500 bits), which breaks the 7 mm2 outline. Without that store a block took 120
       to 153 cycles.
     - high
     - The splitter holds each engine's previous and next beat of a four-line group and
       sends 256-bit fill groups, one word for each window SRAM, written in one cycle at
       the cost of one read cycle. The zero candidate is read inside the loop latency, so
       the bubble is 2 cycles. The worst case is 111 cycles at 9 lanes and 246 at 3.
     - ``+test=workload`` (``block_cycles``), ``+test=integer`` (longest block)
   * - DR-2 Half of every edge word was never written
     - The zero candidate of any block needs the last pixel of column ``bx - 1`` and the
       first of ``bx + 1``. Only the left half of the edge word was written, so pixel
       ``8 bx + 8`` was stale and six of the nine positions got a wrong SAD in every block.
       The schedule also counted 25 writes per bank where 30 are needed.
     - medium
     - The fill writes both halves with the bit mask, into slots ``c - 1`` and ``c + 1``.
       Edge words are split by line parity into the bank opposite the data word, so a
       straddling line reads its edge pixels in the same cycle. The schedule counts 30
       write cycles.
     - ``+test=straddle``, ``+test=integer``
   * - DR-3 Configuration took effect early, and bypass could lock the temporal stream
     - The row buffers load two rows ahead, so a packet after a field marker reached the
       engines while rows 133 and 134 of the old field were still being refined. A packet
       that set bypass stopped the line buffers, the next vector word stalled the temporal
       stream, and the packet that clears bypass was never parsed.
     - high
     - Each stream is held at its mark until the field before it has drained, and the
       writes are applied then, between fields. A bypassed field is accepted and dropped
       whole on all three streams (see SR-3), so a packet that clears bypass is always
       reached.
     - ``+test=config``, ``+test=idle``
   * - DR-4 The stream load held only for one beat order
     - A memory controller that sends one engine's ten beats in a row lets each engine
       take a beat only every four cycles while the others wait, about 272 cycles a block
       step.
     - medium
     - Strict rotation over the engines, with previous and next frame alternating for
       each engine, is now a port rule of the interface specification. The earlier claim
       that any other order is refined correctly, only slower, is withdrawn (see SR-1).
     - ``+test=workload`` (``block_cycles``), and the rotation assertion on the stimulus
       of every run
   * - DR-5 Candidates at stripe and picture edges were wrong or unknown
     - The first block of stripe 1 took as left the decision of a block 472 pixels away.
       Above in row 0, below-right past column 239 or row 134, and the coarse diagonal
       outside the coarse field read SRAM words that were never written, so the bench saw
       X. A coarse x of +1100 doubled to 2200 and wrapped to -1896.
     - high
     - At a stripe's first column, left is the above-left vector, and zero in column 0 and
       row 0. A candidate outside the picture or the coarse field is zero under its own
       type. Doubling saturates to 12 bits. Entries inside the picture are waited for
       (see SR-4).
     - ``+test=edges``, ``+test=small``
   * - DR-6 The engine's root clock gate could lock itself off
     - With the ``eng_active`` port register behind the gate, the first blanking stopped
       the engine for good. Configuration writes and BIST starts sent while it was gated
       were lost.
     - high
     - An ungated branch ahead of each root gate carries the ``eng_active``,
       configuration and BIST port registers, the configuration registers and the BIST
       controller. The gate is enabled by ``eng_active`` or a BIST run.
     - ``+test=idle``, ``+test=bist``
   * - DR-7 Handing the SRAMs to BIST broke the macro's rule and the resets
     - A BIST start in mid-field switched ``A_BIST_EN`` with ``A_MEN`` high, which the
       kit's datasheet forbids, while fill words went on to a port that was ignored. After
       a core reset alone, a held start bit restarted BIST just as the readies rose. A TAP
       reset alone left ``A_BIST_EN`` falling after an active access.
     - medium
     - A run starts only at a field boundary with the previous field drained, and holds
       every stream at its mark until it ends. Each SRAM gets a cycle with ``A_MEN`` and
       ``A_BIST_MEN`` both low before and after ``A_BIST_EN`` changes. A run starts on a
       rising edge of the TAP's run bit (see SR-2). The specification states what each
       reset alone does to a run.
     - ``+test=bist`` (with its assertion on the quiet cycles), ``+test=resets``
   * - DR-8 The top's SRAM row blocked the crossings to the middle engines
     - Four 256x32 macros in a row in mid-band left 508 TopMetal1 tracks for about 457
       crossing signals of engines 1 and 2, before straps.
     - medium
     - The top's SRAMs stand against the south edge in two pairs at its ends, with their
       pins facing north, and the ports take the edge between them.
     - ``make place-cepheus_me`` and its global route (the route is to come, in the next
       flow step), ``scripts/check_floorplan.py`` (macro positions and orientations)
   * - DR-9 Tap straps sized for a fifth of the current break the density target
     - A resistive estimate of the floorplan puts 21 to 24% of a rail's current through
       each north tap, so straps sized for 20% run at 73 to 84% of the DC limit at 1.25
       times peak.
     - medium
     - The straps at every tap are sized for 30% of the rail's current, and each tap is
       checked on its own.
     - current-density and drop script on the routed top, per tap and per layer (to
       come, under ``scripts/``)
   * - DR-10 The 60 um channel between each SRAM pair was too small
     - The capture and write registers, the aligner, the aligned-pixel registers and the
       hold delay of the SRAM inputs need about 35,900 um2 in a 47,000 um2 channel, 76%
       before halos.
     - medium
     - Each channel is about 90 um wide.
     - ``make place-me_engine`` (channel density), ``scripts/check_floorplan.py``
       (utilization)
   * - SR-1 Pixel orders that the plan allowed could stop the stream for good
     - Engine 0 gets two previous-frame beats in a row. Its previous beat register is full
       and waits for a next-frame beat, so the second beat stays in the input register
       that all engines share, and the next-frame beat behind it never arrives. In a
       second case one engine runs several block rows ahead. Its results fill the reorder
       buffer, which holds about one block row, and then it takes no more beats. The merge
       waits for a lagging engine's entries, and that engine's beats are queued behind the
       leading engine's.
     - high
     - Strict engine rotation, with previous and next frame alternating per four-line
       group, is a port rule in the interface specification, which also states that
       another order can stop the stream. The claim that other orders work is withdrawn.
       The bench asserts the rule on its own stimulus in every run.
     - the rotation assertion on the stimulus of every run, ``+test=workload``
   * - SR-2 A TAP reset alone could start a memory BIST run in normal operation
     - The run bit was a toggle. With ``run`` left at 1 after a BIST run, a ``trst_n``
       pulse during traffic cleared it to 0, which was a toggle, so a run was requested
       and took every SRAM at the next field boundary.
     - medium
     - A run starts on a rising edge of the TAP's ``run`` bit, seen in the ``clk``
       domain. A falling edge, such as a ``trst_n`` clear, does nothing. The core's copy
       of the bit follows it through a core reset without a reset of its own, so a core
       reset release with ``run`` high starts no run.
     - ``+test=resets``, ``+test=bist``
   * - SR-3 Bypass dropped temporal vectors but left the same field's pixels and coarse
       vectors undefined
     - In a bypassed field the plan dropped only the temporal stream's vector words. The
       field's pixel beats and coarse vectors could be taken into stopped units, which
       stalls both streams, or be left waiting, so that the next field takes them as its
       own.
     - high
     - Every stream is held at its field mark until the field opens. In bypass the whole
       field is accepted and dropped on all three streams, up to each stream's next mark,
       by small port stages on ungated clocks, while the engines and the top's data path
       stay stopped. No refined vector is sent for the field.
     - ``+test=idle``
   * - SR-4 The above-left vector could be read early, and a late temporal vector became
       zero
     - Stripe ``e``'s first block of row ``by + 1`` reads the last vector of stripe
       ``e - 1`` in row ``by``. Engine ``e`` can reach that block before engine ``e - 1``
       has decided it, or after engine ``e - 1`` has already written the same above-row
       entry for row ``by + 1``. An entry not yet written was also taken as zero, so a
       previous-field vector that arrived late on the temporal stream became a zero
       candidate and the result depended on stream timing.
     - high
     - A candidate is zero only outside the picture. Every other entry is waited for,
       so a candidate is read only once its vector has arrived or has been decided.
       Engine ``e - 1``'s last vector of a row is kept in a register until stripe ``e``'s
       first block of the next row has read it, and engine ``e - 1``'s next such result
       waits while the copy is unread.
     - ``+test=edges``, ``+test=stalls``
   * - SR-5 Ties went to the corner position, so vectors crept across flat areas
     - Where every position of a candidate has the same SAD (a flat area, a clipped highlight,
       a black border), the first position in row order, (-1, -1) from the center, won the
       tie. With zero penalties every such block got (-1, -1) from the zero candidate. In the
       reference model, a flat picture (every pixel 100) of four blocks a stripe and three
       block rows, with zero coarse and temporal vectors and penalties
       [4, 0, 8, 2, 2, 2, 4, 4], gives (-1, -1) to (-4, -4) of type 1 along every stripe of
       row 0. Each block takes its left value minus (1, 1), up to the clamp, and the error
       reaches later rows through the above and above-left values (down to (-12, -12) in the
       last block) and the next field through the temporal candidates.
     - medium
     - Within a candidate the center is taken first and the other eight positions follow in
       row order, each replacing the best only with a strictly lower cost. Across candidates
       the type order and the strict rule stay. Every block of the flat picture is then
       (0, 0). Releases up to 1.1 keep the old rule. Release 1.2 changed the decision unit by
       a metal-only ECO of the engine, and the RTL carries the rule from release 1.3.
     - the model's flat and textured tie tests (``make model-test``), the bench runs
       ``+test=integer +then=flat`` and ``+test=edges +then=ties`` of both design files,
       which passed on release 1.2's patched RTL, and the flat run on both releases in the record Flat
       case on both releases. The release run of 1.2 at ``e32434a`` (record Release runs,
       Release 1.2): the engine's ECO sign-off passed with the old rule as a bench fault, and
       the flat case failed on release 1.1's RTL and passed on 1.2's RTL, synthesis and final
       netlists of both levels.
