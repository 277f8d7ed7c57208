======================
Daffodil-TNR interface
======================

The block has three 256-bit valid/ready pixel streams on core_clk, which
connect to the camera pipe's tile DMA, and a 32-bit AXI4-Lite slave on
cfg_clk for the tables, the control bits and the status counters. The DMA
sends a reference window and a current block for every 16x16 block, and the
block returns the filtered block. What the block computes is given in
*Daffodil-TNR specification*, section Function.

Ports
=====

The module ``tnr`` has no parameters. All data ports are active high, and the
resets are active low.

===============  ===  =====  =====  ==========================================
Port             Dir  Width  Clock  Use
===============  ===  =====  =====  ==========================================
``core_clk``     in   1             1.0625 GHz, 941 ps
``cfg_clk``      in   1             core_clk divided by two, rising edges
                                    aligned
``core_rst_n``   in   1             reset of the core domain, asynchronous
``cfg_rst_n``    in   1             reset of the cfg domain, asynchronous
``ref_data``     in   256    core   reference window beat
``ref_valid``    in   1      core
``ref_last``     in   1      core   last beat of a reference block
``ref_ready``    out  1      core
``cur_data``     in   256    core   current block beat
``cur_desc``     in   32     core   block descriptor, sampled with beat 0
``cur_valid``    in   1      core
``cur_last``     in   1      core   last beat of a current block
``cur_ready``    out  1      core
``out_data``     out  256    core   output block beat
``out_valid``    out  1      core
``out_last``     out  1      core   last beat of an output block
``out_ready``    in   1      core
``axi_awaddr``   in   12     cfg    byte address
``axi_awvalid``  in   1      cfg
``axi_awready``  out  1      cfg
``axi_wdata``    in   32     cfg
``axi_wstrb``    in   4      cfg
``axi_wvalid``   in   1      cfg
``axi_wready``   out  1      cfg
``axi_bresp``    out  2      cfg    OKAY (0) or SLVERR (2)
``axi_bvalid``   out  1      cfg
``axi_bready``   in   1      cfg
``axi_araddr``   in   12     cfg    byte address
``axi_arvalid``  in   1      cfg
``axi_arready``  out  1      cfg
``axi_rdata``    out  32     cfg
``axi_rresp``    out  2      cfg    OKAY (0) or SLVERR (2)
``axi_rvalid``   out  1      cfg
``axi_rready``   in   1      cfg
``scan_en``      in   1             0 in function, 1 in scan shift
``scan_mode``    in   1             0 in function, 1 in scan shift
``scan_in``      in   16            one bit per chain
``scan_out``     out  16            one bit per chain
===============  ===  =====  =====  ==========================================

Every output is driven from a flip-flop of its own domain and gated only by
that domain's reset, so no input reaches an output in the same cycle.

Pixel streams
=============

Handshake
---------

A beat is transferred at a rising edge of core_clk where valid and ready are
both high. The usual stream rules hold on every port:

* valid must not wait for ready,
* once valid is high, the data, last and descriptor stay unchanged until the
  beat is transferred,
* ready can fall at any cycle without a beat being taken.

The block keeps these rules on ``out_*``. The DMA must not assume that
``ref_ready`` or ``cur_ready`` stays high. A port holds ready low once its
two-beat input FIFO is full behind a beat that waits: for a macro's holding
register (ref, about five cycles a block at full rate), for a free bank, or,
after a short block on that port, for about one cycle per missing beat while
the zero beats are written. Both are low in a reset.

Reference block
---------------

A reference block is 48 beats, 32 rows of the luma window and then 16 rows of
the chroma window. The window is centred on the block, which lies at luma
rows and columns 8 to 23 and chroma rows and pairs 4 to 11.

=========  =====================================================
Beat       Contents
=========  =====================================================
0 to 31    luma window row y = beat, byte k (bits 8k+7:8k) is column k
32 to 47   chroma window row beat - 32, byte 2k is Cb and byte 2k+1 is Cr
           of pair k, for k = 0 to 15
=========  =====================================================

Current and output blocks
-------------------------

A current block is 12 beats of row pairs, and an output block has the same
format.

=========  =====================================================
Beat j     Contents
=========  =====================================================
0 to 7     bytes 0 to 15 are luma row 2j, columns 0 to 15, and bytes 16
           to 31 are luma row 2j+1
8 to 11    bytes 0 to 15 are chroma row 2(j-8), pairs 0 to 7 with Cb in
           the even byte and Cr in the odd byte, and bytes 16 to 31 are
           chroma row 2(j-8)+1
=========  =====================================================

Descriptor
----------

``cur_desc`` is sampled with beat 0 of each current block and ignored on the
other beats.

=======  ===============  ====================================================
Bits     Field            Meaning
=======  ===============  ====================================================
4:0      mv_x             block vector, columns, signed luma pels
9:5      mv_y             block vector, rows, signed luma pels
17:10    noise_scale      unsigned, 16 is 1.0
18       history_reset    1 forces alpha to 64, so the output equals the
                          current block
19       frame_start      1 on the first block of a frame
31:20                     reserved, ignored
=======  ===============  ====================================================

A vector component outside -8 to +8 is clamped to that range (-16 to -9
become -8, and +9 to +15 become +8). A block with either component clamped
counts once in CNT_MV_CLAMP and sets STATUS.MV_CLAMP. Every block carries a
full window, also with history_reset set.

Block order and rate
--------------------

Reference block n pairs with current block n, and output block n is the
result of that pair. Output blocks leave in input order, each ending with
``out_last`` on its beat 11. The two input streams are independent. A stream
can deliver the whole of the next block and the first two beats of the block
after it while the other stream is still on the current one, and further
beats wait at ready.

With both input streams at full rate and ``out_ready`` high, one block leaves
every 64 core_clk cycles. ``out_valid`` is then high for 12 of those cycles,
with gaps between beats. The latency from a block's last input beat to its
first output beat is not fixed by this interface.

Framing errors
--------------

A block ends at the beat with its last flag, so one malformed block never
shifts the blocks after it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``ref_last`` on beat i < 47 (short block)
     - the missing beats i+1 to 47 are taken as zero, and the next beat is beat 0 of the next block
   * - no ``ref_last`` on beat 47 (long block)
     - beats after 47 are dropped up to and including the next beat with ``ref_last``
   * - ``cur_last`` on beat j < 11
     - as for ref, with 12 beats
   * - no ``cur_last`` on beat 11
     - as for ref, with 12 beats

Each malformed block is processed, counts once in CNT_REF_ERR or CNT_CUR_ERR,
and sets STATUS.REF_FRAME or STATUS.CUR_FRAME. Beat 0 always exists, so the
descriptor is always taken from a beat of the block it belongs to.

Backpressure
------------

``out_ready`` can be low in any cycle. The block then holds ``out_valid`` and
the beat, counts each such cycle in CNT_OUT_STALL, and stops issuing once its
output storage is full. The input ports keep accepting until both banks hold
blocks that wait and the port holds two more beats, and then hold ready low.
No beat is lost or reordered. The DMA must not make ``out_ready`` wait for
``ref_ready`` or ``cur_ready``, because the block may need its output taken
before it can accept more input.

Register interface
==================

The slave is AXI4-Lite with a 12-bit byte address and 32-bit data, without
AWPROT and ARPROT. Address bits 1:0 are ignored.

* Each channel takes one transfer into a register next to its pins. The
  write address and the write data are taken independently, in either order
  or together.
* A write is performed in the cycle after both its address and its data are
  held, and ``axi_bvalid`` rises at the end of that cycle and stays high
  until ``axi_bready``. ``axi_awready`` and ``axi_wready`` stay low from
  their handshake until the write response has been taken, and are high
  again in the next cycle.
* A read is performed in the cycle after its address handshake and returns
  the register's value in that cycle. ``axi_rvalid`` rises at the end of
  that cycle and stays high until ``axi_rready``. ``axi_arready`` stays low
  from its handshake until the read response has been taken, and is high
  again in the next cycle.
* One write and one read are in progress at a time, and both can be
  performed in the same cycle.

``axi_wstrb`` is honoured per byte on RW registers. On a W1C register only
the bits whose byte strobe is set and whose data bit is 1 are cleared. A
counter is cleared by a write with any strobe set, whatever the data.

Register map
============

The register map has two revisions. Revision 1 is the base die of releases
1.0 to 1.2. Revision 2 is the same base with ECO 1, a change made in metal
only, and differs from revision 1 in the ID value and in STATUS bit 5, as
marked below. Software tells the two dies apart by ID bits 7:0.

===========  =========  ==========  ==========================================
Revision     Die        ID          Difference
===========  =========  ==========  ==========================================
1            base       0x544E5201
2            ECO 1      0x544E5202  STATUS bit 5, OUT_STALL
===========  =========  ==========  ==========================================

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x544E5201, revision 2: 0x544E5202
     - identification, revision in bits 7:0
   * - 0x004
     - STATUS
     - W1C
     - 0
     - sticky flags, see below
   * - 0x008
     - CTRL
     - RW
     - 0
     - COMMIT and FRAME_SYNC, see below
   * - 0x010
     - CNT_BLOCKS
     - RO, write clears
     - 0
     - output blocks completed (``out_last`` taken)
   * - 0x014
     - CNT_REF_ERR
     - RO, write clears
     - 0
     - ref framing errors
   * - 0x018
     - CNT_CUR_ERR
     - RO, write clears
     - 0
     - cur framing errors
   * - 0x01C
     - CNT_MV_CLAMP
     - RO, write clears
     - 0
     - blocks with a clamped vector
   * - 0x020
     - CNT_OUT_STALL
     - RO, write clears
     - 0
     - core_clk cycles with ``out_valid`` high and ``out_ready`` low
   * - 0x040 to 0x04C
     - CURVE0 to CURVE3
     - RW
     - 0x10101010
     - noise curve, entry 4w+i in bits 8i+7:8i of CURVEw
   * - 0x050 to 0x05C
     - ALPHA0 to ALPHA3
     - RW
     - 0x40404040
     - alpha table, entry 4w+i in bits 8i+6:8i of ALPHAw, bit 8i+7 reads 0
   * - 0x060
     - GAIN
     - RW
     - 0
     - Cb gain in bits 7:0 and Cr gain in bits 15:8, signed Q1.6, bits 31:16 read 0

Every other address reads 0 with SLVERR, and a write to it is ignored with
SLVERR. A write to ID is ignored with OKAY. Bits not listed read 0, and
writes to them are ignored.

===  ============  ===========================================================
Bit  STATUS field  Set when
===  ============  ===========================================================
0    REF_FRAME     a ref framing error is counted
1    CUR_FRAME     a cur framing error is counted
2    MV_CLAMP      a clamped vector is counted
3    CORE_RESET    the cfg domain sees the core domain in reset
4    TABLE_BUSY    a table write is refused
5    OUT_STALL     revision 2 only: CNT_OUT_STALL takes a stall count
===  ============  ===========================================================

Every STATUS bit is set at the end of the cfg_clk cycle in which its event
is seen, stays set until software clears it, and is cleared by writing 1 to
it with ``axi_wstrb[0]`` set. All six follow the same rules. A set and a clear in the
same cycle leave the bit set, the cfg reset clears every bit, and a core
reset alone clears none (CORE_RESET is then set). In revision 1, bit 5 reads
0 and writing it has no effect.

OUT_STALL is set at exactly the rising edges of cfg_clk at which
CNT_OUT_STALL steps by 1 or 2, so a read that returns a new stall count also
returns OUT_STALL set. This includes an edge at which a write clears the
counter and it takes that cycle's stalls. A stall that the counter does not
take (see Counters, Core reset alone and Cfg reset alone) does not set it, and
a core reset leaves it as it was. Software reads it to learn
that the output was held back at least once since it last cleared the bit,
without reading and clearing the counter.

===  ============  ===========================================================
Bit  CTRL field    Meaning
===  ============  ===========================================================
0    COMMIT        write 1 to request a commit, write 0 to withdraw a pending
                   one. Reads 1 until the core has taken the staged tables or
                   the request is withdrawn.
1    FRAME_SYNC    1 makes a pending commit wait for a block with frame_start
===  ============  ===========================================================

Table entries are interpreted as in *Daffodil-TNR specification*, section
Tables and commit. An alpha entry above 64 reads back as written and acts as
64.

Tables and commit
-----------------

CURVE, ALPHA and GAIN form the staged table set. The core takes the whole set
at the first quad of the next block that starts after COMMIT is set, or with
FRAME_SYNC = 1, at the next block whose descriptor has frame_start = 1. That
block and every later one use the new set until the next take, and no block
uses a mix of two sets. COMMIT then reads 0 within two cfg_clk cycles.

A write to CURVE, ALPHA or GAIN while COMMIT reads 1 is not performed. It is
answered with SLVERR and sets STATUS.TABLE_BUSY. A table write after COMMIT
has cleared goes into the staged set for the next commit and does not change
the blocks already started.

Counters
--------

The counters are 32 bits and wrap from 0xFFFFFFFF to 0. They live in the cfg
domain, which samples the core's event counts every cfg_clk cycle. An event
is counted within two cfg_clk cycles (four core_clk cycles) of the core_clk
edge at which it happens, and a counter can step by 2 in one cfg_clk cycle.

A port counts a framing error or a clamped vector at the edge at which the
beat that shows it leaves the port's two-beat input FIFO for the buffers:
beat 0 for a clamped vector, and for a framing error the beat with an early
last flag, or beat 47 (ref) or 11 (cur) without one. That edge comes at least
one core_clk edge after the beat's transfer, later while the FIFO's head waits
for a full holding register, for a free bank or for the zero beats of a short
block, and no later than the edge before the stream's second transfer after
that beat. The rules of Core reset alone apply to that edge,
and an event whose beat is still in the FIFO at A3 is lost.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - read and write of one register performed in the same cycle
     - the read returns the value before the write
   * - read of a counter performed in a cycle where it counts
     - the value before that cycle's events
   * - write to a counter performed in a cycle where it counts
     - the counter holds that cycle's events (clear first, then count)
   * - STATUS bit set by an event and cleared by a write in the same cycle
     - the bit stays set
   * - table write while COMMIT reads 1
     - refused with SLVERR, STATUS.TABLE_BUSY set
   * - table write in the cycle where COMMIT clears
     - refused, because COMMIT is judged before that cycle's edge
   * - COMMIT written 1 in the cycle where the core's take clears it
     - the take wins and COMMIT reads 0. The set taken is the one staged, since table writes were refused until then
   * - COMMIT written 0 after the core has taken the set but before COMMIT clears
     - too late, the block uses the new set and COMMIT reads 0
   * - COMMIT written 0 while the core is in reset, or in the cfg_clk cycle that ends at the first cfg_clk edge after its R3
     - COMMIT reads 1, because the core reset sets it one cfg_clk cycle after each edge that sees the core in reset
   * - commit pending while FRAME_SYNC is written
     - the take follows FRAME_SYNC as it is at the block's first quad
   * - ref and cur beats of different blocks
     - order free between the two streams
   * - framing errors in both streams of one block
     - counted once in each counter
   * - ``out_ready`` low in any cycle of an output block
     - order free, see Backpressure

Resets
======

Both resets are synchronized inside the block, assertion and release alike,
and both clocks must run during a reset. The edges below count the rising
edges of the domain's own clock. A1, A2 and A3 are the first three that
sample its reset pin low, and R1, R2 and R3 the first three that sample it
high again.

==============================  ==============================================
Event                           Outcome
==============================  ==============================================
transfer at A1 or A2            taken normally, then lost in the reset
after A2                        every ready and valid output of the domain is
                                low
A3                              the domain's reset is asserted
A4 to R3                        every flip-flop of the domain takes its reset
                                value, no transfer
after R3                        ready outputs high, so the first transfer
                                completes at R4, the edge after R3
==============================  ==============================================

==============  =================  ===========================================
Reset           Minimum length     Ports held low
==============  =================  ===========================================
``core_rst_n``  4 core_clk cycles  ``ref_ready``, ``cur_ready``,
                (3.764 ns)         ``out_valid``
``cfg_rst_n``   4 cfg_clk cycles   ``axi_awready``, ``axi_wready``,
                (7.528 ns)         ``axi_bvalid``, ``axi_arready``,
                                   ``axi_rvalid``
==============  =================  ===========================================

Core reset alone
----------------

The core domain loses every block in flight, including the rest of an output
block that has started. Its buffers, rows, pipeline and framing state are
cleared, and its working tables return to the reset values (curve 16, alpha
64, gains 0). The DMA restarts both input streams at a block boundary, and
the next beat of each stream after the reset is beat 0 of a block.

The cfg domain keeps its registers and counters and answers every access
during the reset. It sees the core in reset at each rising edge of cfg_clk
after the core's A3, up to and including its R3, and sets STATUS.CORE_RESET
and CTRL.COMMIT one cfg_clk cycle after each edge at which it sees the core in
reset, the last time at the first rising edge of cfg_clk after the core's R3. A
reset of minimum length is always seen, so the first block after the reset
takes the programmed set (with FRAME_SYNC = 1, the first block that carries
frame_start). A take in the cycles just before the reset is lost with its
block. COMMIT is set again whether or not the cfg domain had already cleared
it for that take, so the first block after the reset takes the same staged
set. Software that was writing a table set when the reset came clears COMMIT,
finishes the set and sets COMMIT again before the DMA restarts.

The counters keep counting across the core reset. The cfg domain takes an
event over at the first rising edge of cfg_clk after the core_clk edge of the
event, and the event is lost if the cfg domain sees the core in reset there.
So an event at A3 is lost, an event at the edge before A3 counts only when A3
is a rising edge of cfg_clk, and every earlier event counts. For example, an
output block whose last beat is taken at A1 always counts in CNT_BLOCKS, and
one whose last beat is taken at A2 counts only when A3 falls on a rising edge
of cfg_clk.

Cfg reset alone
---------------

Every register returns to its reset value at A4, so the staged tables are
the defaults, COMMIT and FRAME_SYNC are 0 and the counters are 0. An AXI
response that was waiting is lost, and the master must be reset with the
block or drop its outstanding accesses. The core keeps running on the
tables it took last. A block whose first quad is issued at A4 of cfg_clk or
earlier takes a pending commit's whole set, and a later block keeps the set
in use. A take that the cfg domain has not yet acknowledged at A4 is never
acknowledged, and it does not clear a commit written after the reset. Events
before R4 of cfg_clk are not counted, including those that a counter had
already taken before A4, and the counters restart from 0 with the events at
R4 and later.

Both resets
-----------

Each reset must meet its own minimum length. Both domains come out as after
their own resets, and every register reads its reset value, with one
exception. If the cfg domain sees the core in reset at its own R4 or later,
which happens when the core's R3 is no earlier than R4 of cfg_clk,
STATUS.CORE_RESET and CTRL.COMMIT read 1. When both pins are released
together, the core's R3 comes first and both read 0. Either way the first
block uses the reset tables.

First access after a reset
--------------------------

After a core reset, ``ref_ready`` and ``cur_ready`` are high in the cycle
after R3, so a beat presented then is taken as beat 0 of a block at R4. After a cfg reset, ``axi_awready``, ``axi_wready`` and ``axi_arready``
are high in the cycle after R3 of cfg_clk, and an access presented then is
accepted at R4.

Scan
====

In function ``scan_en`` and ``scan_mode`` are held at 0. In scan shift both
are 1 and both clocks come from the tester at 10 ns. ``scan_mode`` = 1 makes
each domain's reset follow its pin directly. Chains 0 to 14 are on core_clk
and chain 15 on cfg_clk. Each chain inverts from one stage to the next, so a
pattern leaves a chain inverted when the chain's length is odd.
