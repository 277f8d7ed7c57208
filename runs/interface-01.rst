interface-01: the interface and the specification against the design
=====================================================================

Six statements of *Daffodil-TNR interface* and *Daffodil-TNR specification*
said something the design does not do, or left out what a test needs. In
each the design meets the requirements, so the documents changed and the
RTL, bench, constraints, flow and layouts did not. This record gives what
was read and run to settle each statement at commit 3b9f4d8.

What was read and run
---------------------

- The RTL of the ports (``tnr_port_frame``, ``tnr_port_in``), the register
  file (``tnr_regs``) and the AXI slave (``tnr_axil``).
- A directed probe in the four-state simulator: 35 short runs of the RTL
  with the SRAM model, core_clk at 941 ps and cfg_clk rising on every other
  core_clk edge. Reads and writes were real AXI accesses. The probe was
  written for this check and is not in the repository, so it cannot be run
  again from it; the figures below are its logs'. All 35 runs ended with no
  probe error and no RTL assertion.
- The three revision 2 levels rebuilt in clean clones of 3b9f4d8 with the
  locked limits beside them, 4 threads each: ``make views freeze-check``,
  ``make OUTLINE=small views freeze-check`` and
  ``make GRADE=1250 views freeze-check``. Each gave DIGEST PASS, so the
  scan order files read below belong to the frozen layouts.
- docutils parsed both changed documents without a warning. The same parse
  warns on a file with an unclosed emphasis.

In the probe, E is the core_clk edge at which a beat crosses the pins, and a
read "at X" is one that ``tnr_regs`` answers at cfg_clk edge X, with the
value from before X.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Statement
     - What the design does
   * - Counters: when a clamp or a framing error counts
     - The count steps when the beat leaves the port's two-entry FIFO
       (``take`` in ``tnr_port_frame``), not when it crosses the pins.
       Clamped beat 0 at E = 62, not a cfg_clk edge: it left the FIFO at
       63, and CNT_MV_CLAMP read 0 at E+5 and 1 at E+7. At E = 61, a
       cfg_clk edge: it left at 62 and the count stepped at E+4. A short
       current block (last on beat 4) counted the same way, from the last
       beat's transfer. With the ref stream held, the third current block's
       clamped beat 0 crossed the pins at 65 and still read 0 at 105. It left
       the FIFO at 218, once a bank was free, and counted at 221. In a core
       reset of four cycles, a clamped beat 0 at A1 counted only when A3
       was a cfg_clk edge, and one at A2 never counted, for either parity.
   * - Block order and rate, Backpressure: how far a stream runs ahead
     - With the ref stream held, the cur port took 26 beats (blocks 0 and 1
       and beats 0 and 1 of block 2) and then held ``cur_ready`` low. With
       the cur stream held, the ref port took 98 beats (48 + 48 + 2).
   * - Handshake: ready after a short block
     - After a reference block of 5 beats, with the pipeline idle,
       ``ref_ready`` was low for 43 cycles; after a current block of 5
       beats, ``cur_ready`` for 7. A short block later in a run at full rate
       gave stretches of 53 to 92 cycles, because the zero beats are written
       while the port would wait for a free bank anyway. The next blocks
       still went in at the same edges as without the short block.
   * - Core reset alone: STATUS.CORE_RESET and CTRL.COMMIT
     - ``core_reset_q`` first samples the reset at C1, the first cfg_clk
       edge after A3. STATUS read 0 at C1 and at C1+2 and 8 at C1+4, so the
       set acts one cfg_clk cycle after the edge that sees the reset. A
       COMMIT = 0 write performed at the first cfg_clk edge after R3 was
       overridden (COMMIT read 1). The same write one cfg_clk cycle later
       took effect. Both parities of A3 were run.
   * - Register interface: AXI ready outputs
     - With ``axi_bready`` and ``axi_rready`` held low, ``axi_awready``,
       ``axi_wready`` and ``axi_arready`` were low until the B or R
       handshake and high again at the next cfg_clk edge.
   * - Scan and clock gating: chain lengths, and the cfg_clk flop count
     - From the rebuilt levels' scan order files, every flip-flop of the
       netlist is on a chain (13,323 in ``tnr_r2`` and ``tnr_1250_r2``,
       13,301 in ``tnr_r2s``). Without their spare flops each level has
       12,657 core_clk and 552 cfg_clk flops. Revision 1 had 551 cfg_clk
       flops: 568 on chain 15 less its 17 spares (spares-01).

Chains of the revision 2 levels, from their scan order files:

=================  =============================  ========  ==================
Level              Chains 0 to 14                 Chain 15  Spare flops
=================  =============================  ========  ==================
``tnr_r2``         851 on 0 to 5, 850 on 6 to 14  567       99 core, 15 cfg
``tnr_1250_r2``    851 on 0 to 3, 850 on 4 to 14  569       97 core, 17 cfg
``tnr_r2s``        849 on 0 to 13, 848 on 14      567       77 core, 15 cfg
=================  =============================  ========  ==================

The spare counts are sign-off's (signoff-12, signoff-14, signoff-16). The
lengths of releases 1.0 to 1.3 were not rebuilt here. They come from
spares-01 and the integration notes.

What changed
------------

- *Daffodil-TNR interface*: the sections Handshake, Block order and rate,
  Backpressure, Register interface, Register map (when a STATUS bit is set),
  Counters, Requests that meet and Core reset alone.
- *Daffodil-TNR specification*: the Clocks table, the core reset paragraphs
  of Tables and commit and of Resets, the holding-register paragraph of
  Memories and read schedule, and the chain lengths in Scan and clock
  gating, now a table by level.
- *Daffodil-TNR integration notes*: the DMA's list in Tile DMA points to the
  interface's Handshake for when ready is low.

A read of the first corrections against the RTL and the probe logs found
four more faults, corrected in the same change:

- The Handshake sentence said that both ready outputs fall after a short
  block. Only the short block's own port falls, and only once its FIFO is
  full (in the probe's short reference block ``cur_ready`` stayed high).
- The Counters sentence named only the beat's own macro. A beat also waits
  behind the FIFO's head, which can be a beat for the other macro, so the
  delay is the head's wait (``tnr_buffers``, target by index parity). This
  was read in the RTL and not simulated.
- Three sentences still had the old timing of the core reset's set, or the
  ready low without the FIFO.
- The chain table had a wrapped first cell that docutils read as a row of
  its own; it is now a list table.

The spare flops of ``tnr_eco1`` and ``tnr_1250_eco1`` on cfg_clk are 16,
since ECO 1 took one spare for STATUS bit 5, so the Clocks table gives 15 to
17.

CI
--

``.ci/run`` passed with an empty home folder on clean clones of b474f62 and
fbb258a, run side by side (1,573 s and 1,574 s), and of fbb258a alone
(1,500 s). No CI input changed after 2d9a593, whose run took 1,044 s
(mutants-02), so the 25 minutes are the machine's, past the 20-minute aim.

Not done
--------

- No test checks these statements. The bench reads the counters only
  after the blocks have left and 16 more cycles have passed, and the probe
  is not kept, so a later change to the ports or the register file could
  make the documents wrong again unseen.
- *Daffodil-TNR specification*, section Power grid and clock tree, plans
  for about 800 port registers at the south edge, where the layouts' reports
  count 1,083 (grade-gates-01) to 1,370 (layout_trial). That sentence is
  outside the six statements and was left as written.
- The stretch after a short block is given as about one cycle per missing
  beat. Later in a run it overlaps the wait for a free bank and can be
  longer, which the document's list of causes covers but does not add up.
