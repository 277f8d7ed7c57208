==============================
Daffodil-TNR integration notes
==============================

``tnr`` is a flat hard block for the SoC top. It abuts the camera pipe's tile
DMA on its south edge and reaches the AXI4-Lite fabric, the clocks, the
resets and the scan controller on its north edge. These notes give what the
top must provide and what it gets. Port behaviour is specified in
*Daffodil-TNR interface*, and the floorplan in *Daffodil-TNR specification*,
section Floorplan.

Release 1.0 runs core_clk at 941 ps. All sections but the last describe that
grade, with figures from the run signoff-04 (commit a7d5131). Release 1.1
adds a second speed grade of the same block at 1.25 GHz, and section Speed
grade 1.25 GHz gives what differs for it. Figures of the views come from
``readback.txt``, which ``make views-readback`` writes by reading each view
back with OpenROAD, OpenSTA and KLayout, as a top reads them. Sign-off
figures come from that run's ``build/signoff/tnr/report.json`` and are named
by their keys there.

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
near that corner's mean (``-reference_pin``). The files need no other script
and should be read with the parasitics of their own corner.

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

Speed grade 1.25 GHz
====================

The second grade is the same block, closed with core_clk at 800 ps
(1.25 GHz) and cfg_clk at 1,600 ps, still divided by two with rising edges
aligned. The outline, the pins, the routing layers, the keep-out along the
edges, the supply straps, the SRAMs, the resets and the 16 scan chains with
their lengths are as described above. The port budgets are unchanged too,
since they are the DMA's and the fabric's own delays. In scan shift both
clocks still run at 10 ns. The grade's figures are from its sign-off run
signoff-06 (commit d2e98ab), which also recorded them as the grade's
reference in ``runs/signoff.csv``.

``make GRADE=1250 views`` writes the grade's views into
``build/tnr_1250/views``, and ``make GRADE=1250 views-readback`` reads them
back into the ``readback.txt`` there. The file names carry the grade, but the
cell in every view is still ``tnr``, so one top library can hold only one of
the two grades.

============================================  ==================================
File                                          Release 1.0 counterpart
============================================  ==================================
``tnr_1250.gds``                              ``tnr.gds``
``tnr_1250.lef``                              ``tnr.lef``
``tnr_1250.v``                                ``tnr.v``
``tnr_1250_slow.lib``, ``tnr_1250_fast.lib``  ``tnr_slow.lib``, ``tnr_fast.lib``
``tnr_1250_slow.spef``,                       ``tnr_slow.spef``,
``tnr_1250_fast.spef``                        ``tnr_fast.spef``
``tnr_1250_func_slow.sdc``,                   ``tnr_func_slow.sdc``,
``tnr_1250_func_fast.sdc``                    ``tnr_func_fast.sdc``
``tnr_1250_shift_slow.sdc``,                  ``tnr_shift_slow.sdc``,
``tnr_1250_shift_fast.sdc``                   ``tnr_shift_fast.sdc``
``tnr_1250_scan_order.txt``                   ``tnr_scan_order.txt``
============================================  ==================================

The grade's netlist differs from release 1.0's in its clock tree. It drives
each SRAM clock pin with its own BUFx8 and splits every clock gate of more
than 192 registers into copies by location (``u_icg`` with ``u_icg_part1``
up to ``u_icg_part10``), so ``tnr_1250.v`` holds 193 clock gates instead of
161, which a top's scan or power-intent tooling may notice. Each
chain holds the same flops as in release 1.0, but in another order, so the
grade's patterns must be built from ``tnr_1250_scan_order.txt``.

Clocks of the grade
-------------------

The registers are clocked 12 ps (core_clk) and 18 ps (cfg_clk) earlier at SS
than in release 1.0, so a top balanced for release 1.0 must be balanced
again against these arrivals:

========  ======  =============  ===================================
Clock     Corner  Mean arrival   Clock tree path in the Liberty view
                  at registers   (rising, min to max)
========  ======  =============  ===================================
core_clk  SS      252.7 ps       168.7 to 268.3 ps
core_clk  TT      185.8 ps
core_clk  FF      147.4 ps       98.4 to 158.0 ps
cfg_clk   SS      251.4 ps       241.8 to 263.4 ps
cfg_clk   TT      182.4 ps
cfg_clk   FF      142.3 ps       137.4 to 148.9 ps
========  ======  =============  ===================================

The read-back gives these port figures, taken as for release 1.0 (all in
ps):

=================  ========  ===============  ===============  ===============  ===============
Pin                Clock     Setup, hold SS   Output SS        Setup, hold FF   Output FF
=================  ========  ===============  ===============  ===============  ===============
``ref_data[0]``    core_clk  -88.6, 164.8                      -57.3, 102.9
``cur_data[0]``    core_clk  -89.0, 180.5                      -52.6, 98.1
``ref_valid``      core_clk  48.8, 186.3                       22.6, 108.5
``out_ready``      core_clk  37.8, 201.0                       13.5, 119.7
``out_data[0]``    core_clk                   368.7 / 389.9                     208.2 / 217.0
``out_valid``      core_clk                   406.5 / 482.9                     228.6 / 277.5
``ref_ready``      core_clk                   395.0 / 477.3                     223.4 / 277.9
``axi_wdata[0]``   cfg_clk   -82.3, 163.9                      -53.0, 98.4
``axi_wvalid``     cfg_clk   -8.4, 174.0                       -6.5, 99.7
``axi_rdata[0]``   cfg_clk                    352.3 / 373.9                     195.2 / 203.9
``axi_rvalid``     cfg_clk                    355.3 / 435.2                     198.7 / 241.7
=================  ========  ===============  ===============  ===============  ===============

Flat timing of the grade's views with its functional SDC gives these worst
slacks on the paths between the clocks:

===================  ===========  ==========  ==========
Paths                Setup at SS  Hold at FF  Hold at SS
===================  ===========  ==========  ==========
core_clk to cfg_clk  565.9 ps     21.1 ps     43.8 ps
cfg_clk to core_clk  351.5 ps     20.0 ps     58.8 ps
===================  ===========  ==========  ==========

Hold at FF binds both ways again, and with the same 6 ps kept back the window
between the clock pins is narrower than release 1.0's:

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 15 ps (21.1 - 6)
earlier                       at most 14 ps (20.0 - 6)
============================  ========================

For example, a tree that delivers cfg_clk 16 ps before core_clk meets release
1.0's window but not this one. The window comes from the views' own
parasitics, which read the block's worst hold 1.8 ps higher than sign-off's,
against up to 1 ps in release 1.0. A top that is close to the window should
therefore time the block flat rather than rely on it.

Power of the grade
------------------

Each SRAM is counted at 3.0 mW beside its Liberty power, release 1.0's 2.5 mW
scaled to the faster clock. The figures are estimates for the same reason as
in release 1.0.

=======================================  ====================  ========================
Figure                                   Value                 Report key
=======================================  ====================  ========================
workload power at TT, func mode          47.63 mW              ``power_mw``
leakage in it                            0.60 mW               ``leakage_power_mw``
SRAMs in it (Liberty plus 3.0 mW each)   26.12 mW              ``macro_power_mw``
static drop inside the block, VDD        0.53% (3.68 mV)       ir item drop/VDD
static drop inside the block, VSS        0.58% (4.07 mV)       ``ir_drop_pct``
share of the 2% limit left to the top    1.4% (9.8 mV) each
=======================================  ====================  ========================

The block claims 0.6% of the 2% limit (14 mV), its worst rail rounded up, so
the top's grid may lose at most 9.8 mV between its supply and the block's M9
straps. At SS, ``make GRADE=1250 ir-compare`` reads the grade's own drop with
sign-off's settings as 0.65% on VDD and 0.71% on VSS, which leaves the top
about 1.3%. Release 1.0 drew 40.03 mW and dropped 0.49%, so a top grid sized
to release 1.0's share of 1.5% must be checked again for this grade.

Views of the grade
------------------

The views' SPEF again comes from the flow's extraction. Read back at 800 ps
in func mode, it gives these worst slacks beside sign-off's:

==========================  ===========  ==========
Worst slack, func mode      Setup at SS  Hold at FF
==========================  ===========  ==========
read-back of the views      32.4 ps      11.0 ps
sign-off                    38.1 ps      9.2 ps
==========================  ===========  ==========

The views pass at 800 ps as a top reads them, so the hand-off carries their
own SPEF, as for release 1.0. Sign-off's figures are the block's.
