=================
Integration notes
=================

``tnr`` is a flat hard block for the SoC top. It abuts the camera pipe's tile
DMA on its south edge and reaches the AXI4-Lite fabric, the clocks, the
resets and the scan controller on its north edge. These notes list what the
top must provide and what it gets. Port behaviour is specified in
*Daffodil-TNR interface*, and the floorplan in *Daffodil-TNR specification*,
section Floorplan.

Views
=====

``make views`` builds the hand-off views from a clean checkout into
``build/tnr/views``: the GDS (``tnr.gds``), the LEF abstract (``tnr.lef``),
Liberty timing views for the slow and fast corners (``tnr_slow.lib``,
``tnr_fast.lib``, each written with one corner loaded and without the driving
cells of the ports), the final netlist (``tnr.v``), the extracted parasitics
for both corners (``tnr_slow.spef``, ``tnr_fast.spef``) and the functional
SDC (``tnr.sdc``). The shift-mode constraints are ``constraints/tnr_shift.sdc``. The
outline is fixed at RTL freeze and does not change after it.

Clocks
======

cfg_clk must be core_clk divided by two, with rising edges aligned at the
block's pins. Paths between the two clocks are timed inside the block, so the
top must keep the skew between the two clock pins within what the block's
timing views assume, and must not treat them as asynchronous. Both clocks
must run during either reset. In scan shift both pins are driven at 10 ns
from the tester.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and the
block synchronizes both edges. Each must be low for at least four cycles of
its own clock. After ``core_rst_n`` alone the DMA must restart both input
streams at a block boundary and treat a partly sent output block as lost.
The AXI master should be reset with ``cfg_rst_n`` or drop its outstanding
accesses.

Tile DMA
========

The three pixel buses are byte-interleaved along the south edge in the order
given in *Daffodil-TNR specification*, section Pins, so the DMA's pins line up
with the block's without crossing. Each pixel port has 375 ps outside the
block in each direction. The DMA must:

* hold valid and the beat until it is taken, without waiting for ready,
* cope with ``ref_ready`` low for a few cycles of every block,
* never make ``out_ready`` wait for ``ref_ready`` or ``cur_ready``,
* set frame_start (descriptor bit 19) on the first block of each frame when
  software uses frame-synchronous commits.

AXI4-Lite
=========

The AXI ports have 1,030 ps outside the block in each direction, against
cfg_clk. Every AXI output comes from a flip-flop. Software programs the
tables as follows:

#. Write CURVE0 to CURVE3, ALPHA0 to ALPHA3 and GAIN.
#. Set CTRL.COMMIT (with CTRL.FRAME_SYNC where the new set must start with a
   frame).
#. Poll CTRL until COMMIT reads 0 before writing the next set. A table write
   while COMMIT reads 1 is refused with SLVERR.

After a core reset, STATUS.CORE_RESET reads 1 and COMMIT is set by the block.
Software that was in the middle of a table set clears COMMIT, finishes the
set and sets COMMIT again before the DMA restarts.

Power
=====

The supply pins are straps on M8 and M9, and M1 to M7 carry signals only. The
block meets a static drop of 2% of 0.7 V (14 mV) per rail measured from its
own pins, counting each macro at 2.5 mW. The drop of the top's grid up to
those pins adds to this, so the top must budget its own share against the
chip's limit.

Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are
on core_clk and chain 15 on cfg_clk. ``scan_en`` and ``scan_mode`` are held
at 1 in shift and 0 in function. The chains invert from stage to stage, so
the test program must expect a chain of odd length to return its pattern
inverted. The macros are not on the chains.
