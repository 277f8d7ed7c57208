==============================
Daffodil-TNR integration notes
==============================

``tnr`` is a flat hard block for the SoC top. It abuts the camera pipe's tile
DMA on its south edge and reaches the AXI4-Lite fabric, the clocks, the
resets and the scan controller on its north edge. These notes give what the
top must provide and what it gets. Port behaviour is specified in
*Daffodil-TNR interface*, and the floorplan in *Daffodil-TNR specification*,
section Floorplan.

Every figure here is from the run signoff-04 (commit a7d5131), the layout of
release 1.0. Figures of the
views come from ``readback.txt``, which ``make views-readback`` writes by
reading each view back with OpenROAD, OpenSTA and KLayout, as a top reads
them. Sign-off figures come from that run's ``build/signoff/tnr/report.json``
and are named by their keys there.

Views
=====

``make views`` writes the hand-off views from the final database into
``build/tnr/views``. Each timing view and constraint file is written in a
session with its corner alone loaded.

============================================  ==================================================
File                                          Contents
============================================  ==================================================
``tnr.gds``                                   layout with filler and decap cells (72,407), the
                                              four SRAMs as empty cells ``fakeram7_64x256``
``tnr.lef``                                   abstract: signal pins, supply straps, obstructions
``tnr.v``                                     final netlist, without physical-only cells
``tnr_slow.lib``, ``tnr_fast.lib``            timing models at SS (0.63 V, 100 C) and FF
                                              (0.77 V, 0 C)
``tnr_slow.spef``, ``tnr_fast.spef``          extracted parasitics, one set of RC rules
``tnr_func_slow.sdc``, ``tnr_func_fast.sdc``  functional constraints at each corner
``tnr_shift_slow.sdc``,                       scan shift constraints at each corner
``tnr_shift_fast.sdc``
``tnr_scan_order.txt``                        flops of each scan chain in shift order
============================================  ==================================================

The SRAM cells in the GDS hold no shapes, so the top's GDS merge must bring
the memory layout. The platform defines no metal fill, and the GDS has none.

The constraint files are the block's own SDC of each mode with the port
budgets written out. The budgets count from the mean clock arrival at the
block's registers, which depends on the corner, so each file names a register
near that corner's mean (``-reference_pin``). The files need no helper and
should be read with the parasitics of their own corner.

Outline and pins
================

The die is 234.36 x 117.18 um with the core 1.08 um inside it on every side.
The LEF size and the GDS extent equal the outline, and the LEF pins carry the
same 953 names as the netlist's ports.

===========  ====  =========================================================
Edge         Pins  Layers and pitch
===========  ====  =========================================================
south        809   405 on M5 at 0.48 um from x = 1.068 um, 404 on M3 between
                   them at 0.468 to 0.504 um, up to x = 194.988 um
north        144   M5 at 0.576 um, x = 96.444 to 178.812 um, with
                   ``core_clk`` at x = 117.180 um and ``cfg_clk`` at 117.756 um
east, west   0
===========  ====  =========================================================

The abstract obstructs M1 to M9 and the four Vt layers over the whole
outline, so no wire of the top may cross the block, and signal pins are
reached only from outside the south and north edges. Inside the outline the
block keeps its cells and supply straps behind the 1.08 um margin, so the top
needs no halo for spacing rules. On the east and west edges the top's rows
should stay 2 um clear of the outline, the halo that the block keeps around
its own SRAMs. On the south edge the DMA abuts with its pins on the same
tracks, and on the north edge the band in front of the pins must stay open
for their wires.

Clocks
======

cfg_clk must be core_clk divided by two, with rising edges aligned at the
block's pins. Both clocks must run during either reset, and in scan shift
both pins are driven at 10 ns from the tester.

The port budgets count from the mean arrival at the block's registers, not
from the clock pins. The top must therefore balance the DMA's and the
fabric's registers against that arrival, treating each clock pin as a sink
with the insertion below.

========  ======  =============  ===================================
Clock     Corner  Mean arrival   Clock tree path in the Liberty view
                  at registers   (rising, min to max)
========  ======  =============  ===================================
core_clk  SS      264.7 ps       175.7 to 281.1 ps
core_clk  TT      194.5 ps
core_clk  FF      154.5 ps       102.0 to 164.4 ps
cfg_clk   SS      269.3 ps       261.3 to 280.3 ps
cfg_clk   TT      195.4 ps
cfg_clk   FF      152.3 ps       147.7 to 158.8 ps
========  ======  =============  ===================================

The mean arrivals are ``clock_arrival_CLOCK_func_CORNER_ns`` in the sign-off
report, and the clock tree paths come from the read-back. The shortest
core_clk path leads to the SRAMs, which are clocked about 75 ps ahead of the
registers on purpose (*Daffodil-TNR specification*, section Floorplan).
Because of this
insertion the setup times in the Liberty views are negative and the hold
times large. The read-back gives these for a few pins, from the clock pin,
with every input driven by BUFx2 and the outputs loaded as in the block's
SDC (min / max for clock to output):

=================  ========  ===============  ===============  ===============  ===============
Pin                Clock     Setup, hold SS   Output SS        Setup, hold FF   Output FF
=================  ========  ===============  ===============  ===============  ===============
``ref_data[0]``    core_clk  -95.6, 175.3                      -64.8, 111.7
``cur_data[0]``    core_clk  -123.2, 208.0                     -74.3, 117.5
``ref_valid``      core_clk  84.6, 163.6                       34.2, 104.5
``out_ready``      core_clk  122.2, 178.2                      54.5, 110.7
``out_data[0]``    core_clk                   375.8 / 395.6                     210.5 / 218.0
``out_valid``      core_clk                   426.2 / 577.0                     239.8 / 316.6
``ref_ready``      core_clk                   440.3 / 564.4                     243.1 / 308.4
``axi_wdata[0]``   cfg_clk   -121.6, 203.2                     -75.0, 120.4
``axi_wvalid``     cfg_clk   -24.8, 206.2                      -17.7, 119.0
``axi_rdata[0]``   cfg_clk                    372.5 / 393.7                     206.0 / 214.2
``axi_rvalid``     cfg_clk                    386.4 / 464.6                     213.1 / 256.5
=================  ========  ===============  ===============  ===============  ===============

All figures are in ps. The handshake inputs and outputs read later than the
data, since they pass through the ports' control logic and the reset gating.

Paths between core_clk and cfg_clk are timed inside the block in one core_clk
period, with no synchronizer, and the timing models leave them out. A skew
between the two clock pins moves all of them, so the top must hold it within
what their slack allows. Flat timing of the views with the functional SDC
gives these worst slacks, which already count the SDC's uncertainty of 28 ps
for setup and 8 ps for hold:

===================  ===========  ==========  ==========
Paths                Setup at SS  Hold at FF  Hold at SS
===================  ===========  ==========  ==========
core_clk to cfg_clk  654.1 ps     22.3 ps     52.6 ps
cfg_clk to core_clk  502.1 ps     24.1 ps     63.6 ps
===================  ===========  ==========  ==========

If cfg_clk reaches its pin later than core_clk, the hold of core_clk to
cfg_clk paths (the event samples in the register file) and the setup of
cfg_clk to core_clk paths lose that skew. If it arrives earlier, the other
two lose it, and the hold of the table copy into the core binds. Hold binds both ways. We keep 6 ps of each slack back, because
flat timing at a top has read hold inside an ASAP7 block 4 to 6 ps worse than
the block timed alone. That leaves the window below, measured in the top's
timing as the late arrival at one pin less the early arrival at the other.

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 16 ps (22.3 - 6)
earlier                       at most 18 ps (24.1 - 6)
============================  ========================

For example, a tree that delivers cfg_clk 15 ps after core_clk is within the
window, and one that delivers it 20 ps before is not. The views' own
extraction reads hold up to 1 ps higher than sign-off's parasitics, which the
6 ps also covers. A top that times the
block flat, with ``tnr.v``, the SPEF and the SDC of each corner, can use that
result in place of the window.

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

M1 to M7 carry signals only. The supply pins are the block's top straps,
each 1.6 um wide at a pitch of 10.8 um:

======  =========================================  ====================================
Rail    M9, north-south, 115.04 um long            M8, east-west, 232.2 um long
======  =========================================  ====================================
VDD     21 straps, the first at x = 9.48 um        11 straps, the first at y = 5.48 um
VSS     21 straps, the first at x = 6.28 um        11 straps, the first at y = 2.28 um
======  =========================================  ====================================

The block's drop is computed with an ideal supply on every M9 strap, so the
top must feed all 21 straps of each rail. The abstract obstructs M8 and M9
over the whole outline apart from the pin straps themselves, so the top's
grid connects on the straps' own shapes. No top grid has been joined to the
block yet.

=======================================  ====================  ========================
Figure                                   Value                 Report key
=======================================  ====================  ========================
workload power at TT, func mode          40.03 mW              ``power_mw``
leakage in it                            0.59 mW               ``leakage_power_mw``
SRAMs in it (Liberty plus 2.5 mW each)   22.09 mW              ``macro_power_mw``
static drop inside the block, VDD        0.44% (3.11 mV)       ir item drop/VDD
static drop inside the block, VSS        0.49% (3.45 mV)       ``ir_drop_pct``
share of the 2% limit left to the top    1.5% (10.5 mV) each
=======================================  ====================  ========================

The limit of 2% of 0.7 V (14 mV) holds for the sum of the drops, so the
block claims 0.5% of it and the top's grid may lose at most 10.5 mV between
its supply and the block's M9 straps. At SS the block's own drop reads 0.60%,
which leaves the top 1.4% (runs/ir-grid-01.rst). The block's figure treats
every M9 strap as an ideal source along its whole length, so how the top
reaches the straps belongs to the top's share.

Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan
flip-flops drive the chain from QN, so each stage inverts, and a chain with
an odd number of inversions returns its pattern inverted.

==========  ========  ======  =================
Chains      Clock     Length  Returns inverted
==========  ========  ======  =================
0 to 11     core_clk  844     no
12 to 14    core_clk  843     yes
15          cfg_clk   551     yes
==========  ========  ======  =================

``tnr_scan_order.txt`` is traced from ``scan_out`` back to ``scan_in``
through the final database. For each chain it gives the clock, the length and
whether it returns its pattern inverted, and for each flop its chain, its
position (0 next to ``scan_in``), its instance name as in ``tnr.v`` and
whether it holds the complement of the bit shifted in. All 13,208 scan flops
are on the chains.

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ======================================
func       0            0              core_clk 941 ps, cfg_clk 1,882 ps
shift      1            1              both pins at 10 ns from the tester
=========  ===========  =============  ======================================

The scan ports have 4 ns outside the block in shift. In functional operation
the last flop of each chain still drives its ``scan_out``, so the scan ports
keep the budgets of their chain's clock there. Capture cycles with
``scan_en`` at 0 and ``scan_mode`` at 1 are not a signed-off mode.

The four SRAMs are not on the chains and the block gives no test access to
them of its own, so they need the SoC's memory test.

Timing views and estimates
==========================

The Liberty views hold the ports' checks and arcs and the clock tree paths
at SS and FF. Each was written from the final database in a session with
that corner alone loaded, with the flow's extracted parasitics and with the
functional SDC less its ``set_driving_cell`` lines, because the timing model
would otherwise count the clock port's driver into every arc. The views were
read back with every input driven by BUFx2, the pixel outputs loaded with
4 fF and the AXI outputs with 6 fF, as in the block's SDC. There is no
typical view. Sign-off's TT figures, the power among them, come from its own
run.

The SRAMs have a typical Liberty view only, which both corners use with a
10% derate. Figures that rest on it are estimates: the SRAM read and write
paths inside the block, the workload power and the static drop. The port
arcs and the paths between the clocks touch no SRAM.

The views' SPEF comes from the flow's extraction, which reads the block's
worst setup about 7 ps lower and its worst hold up to 1 ps higher than
sign-off's parasitics (37.0 and 12.0 ps in the read-back, against 44.4 and
11.0 ps). Sign-off's figures are the block's.

In scan shift, OpenSTA with the kit's Liberty leaves the registers behind
every clock gate unclocked, since the gate's clock arc carries the condition
``ENA + !ENA * SE`` and ``scan_en`` is held at 1. The read-back times shift
with a copy of that Liberty without the condition, as sign-off does, and a
top that times shift flat needs the same.
