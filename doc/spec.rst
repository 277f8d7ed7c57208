==========================
Daffodil-TNR specification
==========================

Daffodil-TNR is the temporal noise reducer of the conferencing SoC's camera
path. It filters NV12 video (8-bit, 4:2:0, chroma left co-sited) one 16x16 luma
block at a time, together with the block's 8x8 CbCr pairs. For every 2x2 luma
quad it compares the current block with two candidates from the previous output
frame, the zero vector and one block vector given by the DMA, and blends the
current pixels into the better reference. The weight follows the local
difference through a programmable noise curve and alpha table, so static noise
is averaged away while moving detail keeps the current frame.

One instance serves every camera in the room system, up to four 4K60 streams or
2.0 Gpix/s. It processes one quad per core_clk cycle at 1.0625 GHz (941 ps),
64 cycles per block, which is 4.25 Gpix/s of luma and leaves room for the
DMA's own gaps. The block is one flat level, ``tnr``, on
ASAP7 with four fakeram7_64x256 macros.

The ports, beat formats, descriptor and registers are specified in
*Daffodil-TNR interface*. This document says what the block computes and how it
is built.

Data flow
=========

The tile DMA abuts the south edge and sends two streams. The reference stream
carries a 32x32 luma window around the block position and a 16x16 window of
CbCr pairs, 48 beats a block. The current stream carries the block itself in
row-pair words, 12 beats a block, with a 32-bit descriptor on its first beat.
The output stream returns the filtered block in the current block's format.

Each block passes these steps:

#. The port registers take the beats, check the block framing and write the
   beats into the buffers, a ping-pong pair of banks in each of four macros.
#. Once a block is complete, rows are read from the macros into row
   registers, two rows ahead of the quad row that needs them.
#. The sequencer issues one quad per cycle in raster order. For each quad the
   select network takes the NxN patches of the current block, the zero-vector
   reference and the block-vector reference, and the reference chroma.
#. Two SAD trees pick the candidate. The SAD, scaled by the noise curve and the
   descriptor's noise scale, indexes the alpha table.
#. Luma and chroma are blended, and the output packer assembles the block's
   12 output words.

Function
========

This section fixes every width, rounding and clamp. The reference model
(``model/tnr_model_pkg.sv``) follows it bit for bit for each value of
``SAD_N``.

Notation
--------

N is ``tnr_pkg::SAD_N``. C[r][c] is the current luma (block rows and columns
0 to 15) and W[y][x] is the reference luma window (0 to 31). The block lies at
window rows and columns 8 to 23, so the zero-vector reference is
Z[r][c] = W[8+r][8+c]. With the clamped block vector (mv_x, mv_y), the
block-vector reference is B[r][c] = W[8+mv_y+r][8+mv_x+c], which stays inside
the window for every vector from -8 to +8. Chroma uses Wc[y][p] for the window
(rows and pairs 0 to 15, block at 4 to 11) and Cc[r][p] for the current block
(0 to 7), each with a Cb and a Cr component.

Quad (qr, qc), with qr and qc from 0 to 7, covers luma rows 2qr and 2qr+1,
columns 2qc and 2qc+1, and chroma pair qc of chroma row qr. Quads are
processed in raster order, qr outer. A right shift written ``>>>`` is an
arithmetic shift of a signed value, which rounds toward minus infinity.

Steps for one quad
------------------

#. **Patch.** Let off = 1 when N > 2 and 0 otherwise. The patch rows are
   pr_i = clamp(2qr - off + i, 0, 15) and the columns are
   pc_j = clamp(2qc - off + j, 0, 15), for i and j from 0 to N-1. A clamped
   position is counted once for each i or j that maps to it, so it can count
   twice. For example at N = 4, quad (0, 0) uses rows 0, 0, 1, 2 and quad
   (7, 7) uses columns 13, 14, 15, 15.
#. **SAD and decision.** SAD_Z is the sum of \|C - Z\| and SAD_B the sum of
   \|C - B\| over the N*N patch positions. The block vector wins only if
   SAD_B < SAD_Z. With a zero vector the two are equal and the zero vector
   wins. R is the winning reference and sad its SAD.
#. **Brightness.** b = (C[2qr][2qc] + C[2qr][2qc+1] + C[2qr+1][2qc] +
   C[2qr+1][2qc+1]) >> 6, from 0 to 15.
#. **Alpha index.** prod = sad * curve[b] * noise_scale, unsigned, and
   idx = min(15, prod >> 12). For example sad = 200 with curve 16 and noise
   scale 16 gives prod = 51,200 and idx = 12.
#. **Alpha.** alpha = 64 when the descriptor's history_reset is set, and
   min(64, alpha_table[idx]) otherwise.
#. **Luma blend.** Each of the quad's four pixels becomes
   R + ((alpha * (C - R) + 32) >>> 6). The result lies between R and C, so
   it needs no clip. Alpha 64 gives C exactly and alpha 0 gives R.
#. **Chroma reference.** The chroma vector is v = (mv_x, mv_y) when the block
   vector won, and (0, 0) otherwise. Its components are split into
   ix = v_x >>> 1, fx = v_x & 1, iy = v_y >>> 1 and fy = v_y & 1, so an odd
   luma component gives a half-pel chroma position (mv_x = -3 gives ix = -2,
   fx = 1). For each component, with p00 = Wc[4+qr+iy][4+qc+ix], p01 the pair
   to its right, p10 the pair below and p11 the pair below and right, the
   interpolated value is

   =====  =====  ===============================
   fx     fy     interp
   =====  =====  ===============================
   0      0      p00
   1      0      (p00 + p01 + 1) >> 1
   0      1      (p00 + p10 + 1) >> 1
   1      1      (p00 + p01 + p10 + p11 + 2) >> 2
   =====  =====  ===============================

#. **Chroma correction.** d is the sum of the quad's four C pixels minus the
   sum of its four R pixels. For each component,
   corr = (gain * d + 128) >>> 8 with the component's Q1.6 gain, and
   cref = clip(interp + corr, 0, 255). Since d is four times the quad's mean
   luma change and the gain has six fraction bits, corr is the gain times the
   mean change.
#. **Chroma blend.** The chroma alpha is alpha(qr, 0) in column 0 and
   max(alpha(qr, qc), alpha(qr, qc-1)) elsewhere, never reaching into the
   block to the left. Each component becomes
   cref + ((alpha_c * (Cc[qr][qc] - cref) + 32) >>> 6).

Widths
------

=========================  ==========  ================================
Value                      Width       Range
=========================  ==========  ================================
pixel, table index b, idx  8, 4, 4     0 to 255, 0 to 15, 0 to 15
SAD_Z, SAD_B, sad          12          0 to 4,080 at N = 4 (16 * 255)
quad luma sum              10          0 to 1,020
prod                       28          0 to 4,080 * 255 * 255
alpha, alpha_c             7           0 to 64
C - R, Cc - cref           9, signed   -255 to 255
alpha * (C - R) + 32       15, signed  -16,288 to 16,352
d                          11, signed  -1,020 to 1,020
gain * d + 128             18, signed  -130,432 to 130,688
corr                       10, signed  -510 to 510
interp + corr              11, signed  -510 to 765, clipped to 0 to 255
=========================  ==========  ================================

Tables and commit
=================

The tables are a 16-entry noise curve of unsigned 8-bit entries (16 is 1.0),
a 16-entry alpha table of 7-bit entries (values above 64 act as 64) and two
signed Q1.6 chroma gains (64 is 1.0, from -2.0 to +1.984). The curve scales
the SAD, so software chooses it for the N in use. After reset the curve is
16, the alpha table 64 (the output equals the current block) and the gains 0.

Software writes the tables in the cfg domain and then sets CTRL.COMMIT. The
core takes the whole staged set at the first issue of the next block, or with
CTRL.FRAME_SYNC set, at the next block whose descriptor carries frame_start.
The take toggles ``commit_toggle``, and the cfg domain clears COMMIT when it
sees the change. While COMMIT reads 1 every table write is refused, so the
staged set cannot change while the core may copy it.

The take happens at the issue of the block's first quad, but the previous
block's last quads are still in the alpha and chroma stages then. Each
consumer stage (noise curve, alpha table, gains) therefore loads its working
copy when the new block's first quad reaches it, and the descriptor fields
travel with every quad. Every block uses exactly one table set, also when a
commit meets a block start. The register addresses and the outcome of each
write that meets a commit are given in *Daffodil-TNR interface*, section
Tables and commit.

With FRAME_SYNC set, a pending commit waits for a block with frame_start
(descriptor bit 19), which the DMA sets on the first block of a frame. Per
frame gains then switch at a frame boundary and never inside a frame.

After a reset of the core domain alone, the core's working tables are back at
their reset values while the registers still hold the programmed set. To avoid
filtering with reset tables, the cfg domain sets COMMIT by itself one cfg_clk
cycle after each edge at which it sees the core in reset, so the first block
after the reset takes the programmed set (with FRAME_SYNC set, the first block
that carries frame_start). Software that was halfway through a table set must
finish it before the DMA restarts the streams. It clears COMMIT, completes the
set and sets COMMIT again.

Units
=====

====================  ========================================================
Module                Job
====================  ========================================================
``tnr``               top, wiring only
``tnr_port_in``       ref and cur port registers, skid buffers, beat and block
                      counting, framing, descriptor capture and clamp
``tnr_buffers``       the four macros, bank state, one-word write holding
                      register per macro, read scheduler
``tnr_rows``          row registers and the block-vector column aligner
``tnr_select``        patch select with the block-edge clamp, three stages
``tnr_sad``           two SAD trees, decision, brightness and luma sums
``tnr_alpha``         noise-curve scaling and alpha table
``tnr_chroma``        half-pel interpolation, gain correction, clip, chroma alpha
``tnr_blend``         luma and chroma blend
``tnr_out_pack``      output words, chroma store, output skid, credits back to
                      the sequencer
``tnr_seq``           quad sequencer, block start, issue control, table take
``tnr_axil``          AXI4-Lite slave on cfg_clk
``tnr_regs``          register file on cfg_clk, event counting, commit
``tnr_sram_64x256``   wrapper of the macro
``tnr_clock_gate``    wrapper of the ICG cell
``tnr_reset_sync``    reset synchronizer
====================  ========================================================

The path from the row registers through ``tnr_select`` into ``tnr_sad`` is
the hardest to time, so it is written and timed first.

Memories and read schedule
==========================

================  ======================  =========  ===========  ============
Instance          Holds                   Words per  Writes per   Reads per
                                          bank       block        block
================  ======================  =========  ===========  ============
``u_win_even``    even luma window rows   16         16           16
``u_win_odd``     odd luma window rows    16         16           16
``u_win_chroma``  chroma window rows      16         16           16 or 17
``u_cur``         current block, one      12         12           up to 24
                  word per beat
================  ======================  =========  ===========  ============

Each macro is single-ported, with one read or one write per cycle and read
data one cycle after the access. Bank b of a macro occupies words 16b to
16b+15, and the upper 32 words are unused. Block n uses bank n mod 2 in all
four macros. A window row y goes to word y/2 of the bank in the macro of its
parity, a chroma row to the word of its row number, and cur beat j to word j.

A luma macro is read once for each of the eight zero-vector rows and eight
block-vector rows of its parity. The chroma macro gives eight zero-vector rows
and eight block-vector rows, or nine when mv_y is odd. The current macro
holds two rows in a word, and at N = 4 the two new rows of a quad row lie in
different words, so some words are read twice.

Reads are scheduled on demand, and a read always goes before a write. A port
beat whose macro is busy waits in that macro's one-word holding register. The
next beat for a macro whose holding register is full waits at the head of the
port's FIFO, and ``ref_ready`` falls once the FIFO is full behind it (about
five cycles a block, in the chroma phase). The demand on one macro is
at most four reads in an 8-cycle quad row. The worst cases are these:

* the last quad row, which also loads the next block's first three rows of
  both luma sets (four reads on one luma macro when mv_y is even),
* a vertical chroma vector with a half-pel part, nine block-vector rows and
  eight zero-vector rows, 17 reads a block,
* ``u_cur`` at N = 4, with three reads in some quad rows.

The next block's first rows are read in the last quad row of the current
block, once the next block's window, current block and descriptor are
complete. If they are not, the next block starts later and the pipeline
runs empty for those cycles.

Each macro's clock passes through a clock gate of its own in
``tnr_sram_64x256``, enabled by the same request that drives its chip enable
for the coming edge (a read or a write of that macro) and opened by
``scan_en``. The fakeram's Liberty charges 1.345 pJ at every clock edge
whatever the chip enable, and the chip enables are high in 45 to 51% of the
workload's cycles, so the gate saves about half of that energy (run
power-01). A gate that stays closed at an access loses the read or write
without a trace, so the bench must fail when a macro's gate enable is held
low or loses its read or write term (twelve planted faults in
``signoff/tnr_r2.toml``).

Bank release
------------

A bank is released only once its block's last read has been issued. The last
rows a block reads (block row 15 of each luma set and the last chroma and
current rows) are read during the seventh quad row (qr = 6), one quad row
ahead of their use, so that is where the release normally falls. The
release follows the issued read and never a count of quad rows. When the
output stalls, the issue stops and the last reads are delayed with it, and
the bank stays held. Without this rule the next-but-one block could overwrite
rows of a stalled block before they are read.

Released in the seventh quad row, a bank has about 64 cycles to fill before
it is needed by the prefetch of the following block. The 48 ref beats with
the holding stalls take about 53 cycles, which leaves about 11 cycles of
margin at full rate.

Row registers and select
========================

Each luma set (current, zero-vector reference, block-vector reference) holds
N + 2 rows of 16 pixels, and the three sets advance together at the quad-row
boundary. In a normal quad row N rows are in use and two are loading. The
clamp is applied by row index, so a clamped row is never stored twice. The
last quad row of a block uses only three distinct rows, which leaves room for
the next block's first three rows.

The block vector is fixed for a block, so each block-vector row is shifted by
8 + mv_x as it is loaded, a 17:1 choice of column once per row. The zero-vector
rows take window columns 8 to 23. The per-quad select is then a small choice
of column by quad position with the clamp, the same for all three sets, and
gives 48 patch pixels per quad at N = 4.

Chroma keeps the zero-vector row and the current chroma row, each with one
row loading, and two block-vector rows with two loading. The block-vector
rows are 9 pairs wide after a shift by 4 + ix. The ninth pair is used only
when mv_x is odd and the second row only when mv_y is odd, because at +8
they would lie outside the window.

==============================  =======================  =============
Set                             Rows x width             Bits at N = 4
==============================  =======================  =============
luma, three sets                3 x (N + 2) x 16 pixels  2,304
chroma zero vector and current  2 x 2 x 8 pairs          512
chroma block vector             4 x 9 pairs              576
total                                                    3,392
==============================  =======================  =============

A testbench assertion checks that every row a quad uses was loaded before the
quad issues.

Pipeline and flow control
=========================

The pipeline has about 13 stages after issue: three select stages, two SAD
stages, three alpha stages, two blend stages, the output packer and its port
register, with the chroma interpolation and correction beside the SAD and
alpha stages. The exact depth is fixed by the RTL and is not seen at the
ports.

``tnr_seq`` issues a quad only when the rows it needs are loaded and the
output packer has credit for everything in flight. Credits are counted in
quad rows. The sequencer takes one when it issues the first quad of a quad row,
and the packer returns one when the storage of a quad row is free again. The
pipeline after issue never stalls, so there is no global stall enable.

Each luma output word is sent when its quad row is done, and the four chroma
words follow the eighth luma word. The next block's first chroma pairs reach
the packer about 13 cycles after its first issue, before the previous block's
chroma words have left, so the chroma store is a ring of at least five words
(one block plus the next block's first word).

With the DMA at full rate and ``out_ready`` high, one block leaves every 64
cycles. The testbench's workload run measures this as ``cycles_per_block``.

Clocks, resets and modes
========================

========  ============  ======  ==============================================
Clock     Port          Period  Sinks
========  ============  ======  ==============================================
core_clk  ``core_clk``  941 ps  pipeline, pixel ports, macros (12,657
                                flip-flops, and 77 to 99 spare flops from
                                release 1.2)
cfg_clk   ``cfg_clk``   1,882   AXI slave and register file (552 flip-flops,
                        ps      551 in revision 1, and 15 to 17 spare flops
                                from release 1.2)
========  ============  ======  ==============================================

The 1.25 GHz speed grade of release 1.1 is the same design closed with
core_clk at 800 ps and cfg_clk at 1,600 ps, which gives 5.0 Gpix/s of luma.
The RTL is the same, and the netlist and layout are built for the shorter
period (``make GRADE=1250``). Its figures are in
*Daffodil-TNR integration notes*, section Speed grade 1.25 GHz.

cfg_clk is core_clk divided by two outside the block, with rising edges
aligned. The two clocks are related and every path between them is timed in
one core_clk period, with no synchronizer and no false path. The SDC names
the clocks ``core_clk`` and ``cfg_clk`` and times the AXI ports against
cfg_clk.

Reset synchronizer
------------------

Each domain has one ``tnr_reset_sync``, three plain flip-flops in a row on the
inverted reset pin. Both the assertion and the release are synchronous, so a
running neighbour domain and the DMA only see reset-driven changes just after
a clock edge. The synchronizer has two outputs:

* ``port_block``, high while the second or third flip-flop is set, gates every ready and valid
  output of the domain,
* ``rst`` (third flip-flop) is the synchronous reset of every other flip-flop
  of the domain.

A port therefore drops its ready or valid after the second clock edge that
sees the reset low, one edge before the logic enters reset at the third. A
beat accepted at the first or second edge is taken normally and then lost in
the reset. At the release, ``port_block`` and ``rst`` fall at the same edge,
and the ports can accept in the next cycle. With ``scan_mode`` = 1 both
outputs follow the reset pin directly. No flip-flop has an asynchronous
reset, so every one of them can be a scan flop. The macros are not reset,
and the bank state is, so stale macro contents are never read.

The minimum reset length follows from three needs. The first flip-flop can
go metastable at the edge where the pin changes, so we count on three clean
samples out of four. Three samples keep ``rst`` high for three cycles of its
clock, and one edge with ``rst`` high clears every pipeline stage and
handshake. A core reset must also be seen by the cfg domain, and three
core_clk cycles always contain a cfg_clk edge. Each reset must therefore be
low for at least four cycles of its own clock (3.764 ns for ``core_rst_n``,
7.528 ns for ``cfg_rst_n``), with both clocks running. The port-visible timing of
each reset is given in *Daffodil-TNR interface*, section Resets.

One domain in reset
-------------------

A reset of the cfg domain alone leaves the core running on its working
tables, since the core takes tables only at a commit. When the cfg reset
ends, the cfg domain adopts the core's running event counts and
``commit_toggle`` as its starting point, so no event or take is invented.

A reset of the core domain alone loses the blocks in flight. The cfg domain
keeps its registers and counters, sets STATUS.CORE_RESET and CTRL.COMMIT one
cfg_clk cycle after each edge at which it sees the core in reset, and clears
its copies of the event counts and of ``commit_toggle``, which the core resets
to zero at the same time. The DMA restarts both streams at a block boundary.

Modes
-----

=========  =============================  ====================================
Mode       Held                           Clocks
=========  =============================  ====================================
``func``   ``scan_en`` = 0,               core_clk 941 ps, cfg_clk 1,882 ps
           ``scan_mode`` = 0
``shift``  ``scan_en`` = 1,               both clock ports at 10 ns from the
           ``scan_mode`` = 1              tester
=========  =============================  ====================================

Scan and clock gating
=====================

There are 16 scan chains. Chains 0 to 14 hold the core_clk flip-flops and
chain 15 holds the cfg_clk flip-flops, spare flops included, so no chain
crosses clocks and no lockup latch is needed. The core chains differ in length
by one flop at most. Each level's lengths are those of its scan order file,
which a test program takes:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Level
     - Chains 0 to 14
     - Chain 15
   * - releases 1.0 and 1.1
     - 843 or 844, 12,657 in all
     - 551
   * - ``tnr``, ``tnr_1250``, ``tnr_eco1`` and ``tnr_1250_eco1``, from release 1.2
     - 851 on 0 to 3, 850 on 4 to 14
     - 568
   * - ``tnr_r2``
     - 851 on 0 to 5, 850 on 6 to 14
     - 567
   * - ``tnr_1250_r2``
     - 851 on 0 to 3, 850 on 4 to 14
     - 569
   * - ``tnr_r2s``
     - 849 on 0 to 13, 848 on 14
     - 567

The chains are stitched after a first global placement, grouped by clock
gate and then by location, so that chain neighbours share a branch of the
clock tree. ASAP7's scan flip-flops have only a QN output, so each chain
inverts from stage to stage and the scan shift simulation expects that. ``scan_out`` is tied low in the RTL until stitching.

Clock gates are instances of ``tnr_clock_gate``, the ICGx1_ASAP7_75t_L cell
with its SE pin on ``scan_en``. They gate the row-register slots, groups of
pipeline stages, the holding registers, the chroma store, the tables and,
from revision 2, each macro's clock, each half of the select stage 1, each
half of the current block's read register, the descriptor registers and the
event counters. Synthesis infers no gate from an enable, so each is written
out. In shift mode ``scan_en`` opens every gate.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle sized for 46% starting utilization, counting
the standard cells after synthesis and the four macros over the core area.
The plan estimated 7,000 um2 of standard cells, which would have given a
239.8 x 119.9 um core. The first synthesis at ``SAD_N`` = 4 gave 6,055 um2 of
cells (33,341 cells), and each macro is 33.25 x 46.8 um, 1,556 um2, so the
four take 6,224 um2 (6,070 um2 by their Liberty area)::

   area = (6,055 + 6,070) / 0.46 = 26,359 um2
   a core of n rows of 0.27 um is 0.27n high and 2 * 0.27n + 2.16 wide
   n = 426 rows: core 232.20 x 115.02 um, die 234.36 x 117.18 um

The die keeps a margin of 1.08 um on every side, so the die is exactly 2:1.
The starting utilization reads 45.98%.

RTL freeze. The RTL is frozen with this outline: die 234.36 x 117.18 um,
core 232.20 x 115.02 um (426 rows). From now on an RTL change needs a reason
from a report, a review or a failing test, and the outline stays as it is.

Macros
------

.. code-block:: text

      north: scan, resets | core_clk cfg_clk | axi_*              144 pins
     0                                                             234.36
     +-----------+--------------------------------------+-----------+ 117.18
     | u_win_odd | AXI slave and registers (cfg_clk)    | u_cur     |
     | MY      > |                                      | < R0      |
     |-----------| ref rows   select  SAD  alpha   cur  |-----------| 69.3
     | u_win_even|            blend   chroma       rows | u_win_    |
     | R180    > |                                      | < chroma MX
     +-----------+                                      +-----------+ 22.4
     | lanes 0-5 |  port registers of lanes 6 to 31,    |           |
     |           |  descriptor, output packer           |           |
     +-----------+--------------------------------------+-----------+ 0
      south: ref/cur/out bytes 0 to 31 interleaved, cur_desc,
             handshakes                                        809 pins

   > and < mark the macro pin edges, which face the centre.

The macro pins all lie on one long edge, with the read data in the lowest
12.3 um and the write data from 19.5 to 31.8 um. The luma macros stack flush
with the west and north core edges with their pins facing east, and the
chroma and current macros stack at the east end facing west. The lower macro
of each stack is flipped so that both read ports meet at the middle of the
stack, next to the row registers.

================  ===========  =================  =================
Instance          Orientation  Lower left (um)    Read port
================  ===========  =================  =================
``u_win_odd``     MY           (1.08, 69.264)     bottom, east side
``u_win_even``    R180         (1.08, 22.392)     top, east side
``u_cur``         R0           (200.03, 69.264)   bottom, west side
``u_win_chroma``  MX           (200.03, 22.392)   top, west side
================  ===========  =================  =================

The coordinates are the die's. Each stack is 93.6 um high, and the two
macros of a stack stand 72 nm apart so that their M4 pins keep their spacing.
That leaves a strip of 21.3 um under each stack for the port registers of the
outer byte lanes. A band of about 10 um in front of each
pin edge gets a partial placement blockage at 50%, which leaves room for pin
escape. The legalizer would take it as a full blockage and pile the cells at
its edge, so the band is made soft once global placement is done.

The macro inputs need 50 ps of hold (their Liberty gives 50 ps of setup and
hold at every corner), while every path into or out of a macro has over
400 ps of setup slack. The macro clock pins are therefore clocked 60 ps ahead
of the registers' mean arrival, which meets that hold without buffers in
front of the pin edges (run layout-band-01). From revision 2 the macro's
clock gate stands ahead of the BUFx12 at its pin, and the gate is what hangs
on the register tree, so the lead counts the gate's delay too.

Placement guides (regions in ``flow/guides.tcl``) can keep the reference rows
near the luma read ports, the current and chroma rows near the east read
ports and the AXI logic under the north pins. They are off. Without them the
placer already puts these groups where the plan wants them, with the select,
SAD, alpha and blend logic in the centre, and as fences they cost 30 to 57 ps
of slack at placement.

Pins
----

==========  ==============================  ====  ============================
Edge        Ports                           Pins  Pitch and layers
==========  ==============================  ====  ============================
south       ``ref_*``, ``cur_*``,           809   0.24 um, alternating M5 and
            ``out_*``                             M3
north       ``axi_*``, clocks, resets,      144   0.576 um between the macro
            ``scan_*``                            stacks, M5
east, west  none                            0
==========  ==============================  ====  ============================

The south edge takes the three data buses (768 pins), ``cur_desc`` (32) and
the nine handshake pins. They follow the DMA's order from the west corner,
bytes interleaved as ref byte k, cur byte k and out byte k for k = 0 to 31,
bit 0 of each byte westmost. ``cur_desc`` bits 0 to 31 and the handshakes
(``ref_valid``, ``ref_last``, ``ref_ready``, ``cur_valid``, ``cur_last``,
``cur_ready``, ``out_valid``, ``out_last``, ``out_ready``) follow at the east
end. The pitch is the largest multiple of the M5 track (48 nm) that fits 809
pins in the core width, five tracks or 0.24 um. The pins start at the west
core edge and span 194 um, and pins on one layer are 0.48 um apart.

A byte lane (24 pins) is 5.76 um wide. Lanes 0 to 5 lie under the west
stack, and the descriptor and handshakes end west of the east stack. The
placer puts the port registers of the outer lanes up to about 40 um inward
of their pins, so the strips stay nearly empty.

The north edge takes the scan and reset pins west of the middle, the two
clock pins at the middle and the 106 AXI pins east of it, at a pitch of
0.576 um, all between the macro stacks.

Smaller outline
---------------

The derivative ``tnr_r2s`` takes the same netlist into the SoC's next slot,
a 2:1 die of at most 80% of the area above. With the same margin, 380 rows
give the largest such die::

   core 207.36 x 102.60 um (21,275 um2), die 209.52 x 104.76 um (21,949 um2)
   starting utilization (6,063 + 6,224) / 21,275 = 57.7%

The stacks keep their places and orientations at the two ends, ``u_win_odd``
and ``u_cur`` at y = 56.832 um, ``u_win_even`` and ``u_win_chroma`` at
y = 9.960 um, with the east stack at x = 175.19 um. The strip under each stack
shrinks to 8.88 um. The south pins keep their order at four M5 tracks a pin
(0.192 um) from the west corner, so the row ends at x = 156.2 um, short of the
east stack's band, which starts at 165.2 um. The north row takes ten tracks a
pin. The macro clocks lead by 65 ps, which leaves no hold buffer at a macro
pin (run outline-01).

Timing budgets
==============

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates
on cells and nets and 10% on the macros, whose Liberty is a typical view
only. Figures that rest on the macro's Liberty are estimates.

=============================  ========================  =====================
Path                           Budget                    Inside the block
=============================  ========================  =====================
pixel input to port register   941 - 375 outside - 28    about 510 ps after
                               uncertainty = 538 ps      derate
port register to pixel output  941 - 375 - 28 = 538 ps   about 510 ps after
                                                         derate
AXI input or output            1,882 - 1,030 outside -   about 785 ps after
                               28 = 824 ps               derate
macro read to row register     941 - 218 * 1.1 - 28 =    about 620 ps after
                               673 ps                    derate and setup
port register to far macro     up to 300 um of wire      about 250 ps, one
                                                         cycle
core_clk to cfg_clk and back   one core_clk period, 941  as a core path
                               ps
=============================  ========================  =====================

A pixel input has about 510 ps for wire and buffers, so every pixel port is
registered next to its pin. The row-register aligner gets about 620 ps after
a macro read. Port registers at the far end of the south edge are up to 300
um from the macros, about 250 ps at the slow corner, and a second register
stage is allowed on that path. The AXI ports are registered at the north
edge.

Power grid and clock tree
=========================

Signals use M1 to M7, and M8 and M9 carry power. The grid has followpin rails
on M1 and M2, straps on M5 and M6 over the rows and over each macro to reach
its M4 supply rails, and M8 and M9 straps that carry the block's supply pins.

Static IR drop must stay under 2% of 0.7 V, 14 mV, on each rail, counting
each macro at 2.5 mW (3.6 mA). Before synthesis we estimate the rest from
the sizes. About 12,000 flip-flops with their share of the clock tree, at
roughly 1.5 fF each switching every cycle, take about 9 mW, and 35,000 logic
cells at 10% activity about 4 mW. With the flip-flops' internal power that is
about 15 mW of cells and 25 mW in all, 36 mA at 0.7 V. The grid is checked at
the workload's power, which replaces this estimate.

The core_clk tree is driven from the middle of the north edge. Its leaves at
the south edge, about 800 port registers, must arrive within 30 ps of their
mean. ASAP7's window is 30 ps or 5% of the period (47 ps), and we build the
tree for the smaller figure. The clock-pin slew stays within 60 ps at the typical corner. The macro clock
pins are hung on the register tree after it is built, 60 ps ahead of the
registers' mean arrival at the slow corner. The cfg_clk tree is
balanced to core_clk's insertion delay, since paths between the two are
timed.

Spare cells
===========

From release 1.2 every layout carries spare cells, so that a later change
can be made in metal alone. They stand in islands on a grid of at most 20 um
over the row areas, clear of the SRAMs and the pin bands, so that every cell
has an island within 14 um. Each island holds fourteen LVT cells: two each
of NAND2, NOR2 and inverter, a buffer, an AOI21, an OAI21, an XOR2, a
tie-high, a tie-low and two scan flip-flops. The combinational spares have
their inputs on the island's tie-low and their outputs open, and they and the
tie nets are kept from the flow's repairs. The flops are ordinary sinks of
the tree and stages of the scan chains, with D on the tie-low. In the islands
within 30 um of the register file one of the two flops takes cfg_clk, so
that a register of the cfg domain can be added too.

The step runs after global placement and before the chains are stitched.
57 islands give 798 cells, 1.86% of the placed cells, more than the 1.5%
first planned, because that many islands are needed for the 14 um reach. The
figures and the cost in timing and power are in run spares-01.

Metal-only ECOs
---------------

An ECO starts from a frozen base's final DEF, which must match that base's
tape-out record (``eco/base.digest`` for the 1.0625 GHz base,
``eco/base_1250.digest`` for the grade's). The patched RTL is synthesized
with the base's design description, the changed registers are found by
comparing next states with the base's, and each one's new input is built
from its old input and base nets that are proved equal to what it needs,
mapped onto the spare kinds. A clock gate that the grade's tree step split
counts as its original where its master, clock and enables agree. Each part
of the patch goes to the nearest free spare of its kind, spare inputs leave
their tie nets, and only the nets whose pins changed are routed again, on M2
to M5, with every other net held as it is.

The stage then times the ECO's own paths with its own extraction, setup at
SS and hold at FF. Only a path through the ECO's cells or nets that is below
zero is repaired, with a free spare buffer or a pair of spare inverters of a
nearby island, and the change is routed the same way. Both grades run the
same ECO scripts. ECO 1 is the first such change (register map revision 2 in
*Daffodil-TNR interface*), made on both bases, and each ECO's final DEF has a
record of its own (``eco/eco1.digest``, ``eco/eco1_1250.digest``).

Sizes
=====

=========================================================  ===================
Item                                                       Estimate at N = 4
=========================================================  ===================
flip-flops (ports, holding, rows, pipeline, registers)     about 12,000
logic (aligners, selects, SAD trees, multipliers, blend)   about 35,000
placed cells before hold and tree buffers                  about 47,000
standard cell area                                         about 7,000 um2
Vt                                                         LVT, SLVT on at
                                                           most 25% of cells
=========================================================  ===================

``SAD_N`` sets the patch edge, from 2 to 4, and moves the size most, through
the row registers, the select network and the SAD trees. It does not change
the throughput. The first synthesis is run for each value, and ``SAD_N`` is
then set to the value whose placed cell count comes nearest 47,000.

The first synthesis gave 26,699, 29,524 and 33,341 cells for ``SAD_N`` of 2,
3 and 4 (run synth-sad-n), all below the estimate, so ``SAD_N`` is 4. The
planned size is corrected to the measured one, about 42,500 placed cells,
and the estimate of 47,000 above is its origin. No logic is added to reach
the estimate. Placed cells are reported against 42,500 in the run table.

Verification
============

The reference model and the self-checking testbench (``tb/tnr_tb.sv``) are
written from this document and *Daffodil-TNR interface*. The testbench runs
are selected by plusargs, and each compares every output block with the
model.

================  ============================================================
Run               What it drives
================  ============================================================
``workload``      sustained full-rate traffic, prints ``FIGURE
                  cycles_per_block`` (at most 64) and gives the activity for
                  power
``vectors``       block vectors that load the read schedule most
``backpressure``  ``out_ready`` dropped around the chroma words, random valid
                  gaps
``commit``        table changes across block starts, with and without
                  FRAME_SYNC
``framing``       short and long blocks on both input streams
``reset_core``    core reset alone at its minimum length in mid-traffic, with
                  an access in the first cycle after it
``reset_cfg``     cfg reset alone, likewise
``reset_both``    both resets together, likewise
``reset_cross``   core, cfg and both resets at their minimum length, stepped
                  one core_clk cycle at a time across the commit and its
                  acknowledge, an event reaching its counter, and the
                  core-in-reset status (290 cases)
``registers``     register map, access types, strobes and responses
``history``       history_reset on random blocks
``release``       output stalled in the seventh quad row while the DMA keeps
                  sending
``random``        random traffic, vectors, tables and backpressure from a seed
================  ============================================================

The sign-off command takes at most twelve runs, so ``vectors`` and
``history`` share one entry (``+test=vectors,history``), in which the bench
runs them in turn and lets the block go idle between them. The cases behind
each run are listed in *Design review*.
