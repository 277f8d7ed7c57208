==============================
Daffodil-TNR integration notes
==============================

``tnr`` is a flat hard block for the SoC top. It abuts the camera pipe's tile
DMA on its south edge and reaches the AXI4-Lite fabric, the clocks, the
resets and the scan controller on its north edge. These notes give what the
top must provide and what it gets. Port behaviour is specified in
*Daffodil-TNR interface*, and the floorplan in *Daffodil-TNR specification*,
section Floorplan.

Revision 2 (release 2.0, level ``tnr_r2``) is the 1.0625 GHz product's
respin with ECO 1 in the RTL and less power, a drop-in for release 1.3's
block at 941 ps. Section Revision 2 gives what changes for the top. Release
2.1 adds the same revision for the 1.25 GHz product (``tnr_1250_r2``), a
drop-in for release 1.3's grade, in section Revision 2 of the 1.25 GHz
product. Release 2.2 adds ``tnr_r2s``, revision 2 of the 1.0625 GHz product
in a smaller outline for the SoC's next derivative, which is not a drop-in,
in section Revision 2 in a smaller outline at the end. The sections before
them describe release 1.2 and 1.3.

Release 1.2 is the block's tape-out base. It is the design of releases 1.0
and 1.1 with spare cells added for later changes in metal, laid out again in
both speed grades. The base runs core_clk at 941 ps, and the sections up to
Speed grade 1.25 GHz describe it, with figures from the run signoff-08
(commit 63548bb). Section Speed grade 1.25 GHz gives what differs for the
second grade, section ECO 1 what the first metal-only change on the 941 ps
base means for the top, and section ECO 1 on the grade the same change on the
grade's base (release 1.3). Figures of the views come from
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
``tnr.gds``                                   layout with filler and decap cells (72,295), the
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

Spare cells
-----------

The netlist and the GDS contain 798 spare cells in 57 islands over the row
areas (*Daffodil-TNR specification*, section Spare cells). They are named
``spare_<x>_<y>_<kind><n>`` after the island's position in um, for example
``spare_153_106_nand1``. The kinds are ``nand``, ``nor``, ``inv``, ``buf``,
``aoi``, ``oai``, ``xor``, ``tiehi`` and ``tielo``, with ``flop`` and
``cfgflop`` for the flops on core_clk and cfg_clk. The combinational spares
have their inputs on the island's tie-low net ``spare_<x>_<y>_low`` and their
outputs open, which a top's lint may report as unloaded cells. The 114 spare
flops (97 on core_clk, 17 on cfg_clk) are ordinary sinks of the clock tree
and stages of the scan chains, with D tied low, and they count in the chain
lengths of section Scan. Their leakage is in the power figures below.

Each SRAM clock pin is driven by its own BUFx12 (the ``macro_clock``
instances), in both grades.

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
core_clk  SS      273.5 ps       202.7 to 290.7 ps
core_clk  TT      200.3 ps
core_clk  FF      158.4 ps       120.8 to 168.7 ps
cfg_clk   SS      278.6 ps       270.2 to 287.5 ps
cfg_clk   TT      201.4 ps
cfg_clk   FF      157.1 ps       151.5 to 161.9 ps
========  ======  =============  ===================================

The mean arrivals are ``clock_arrival_CLOCK_func_CORNER_ns`` in the sign-off
report, and the clock tree paths come from the read-back. The shortest
core_clk paths lead to the SRAMs, which are clocked ahead of the registers on
purpose (*Daffodil-TNR specification*, section Floorplan). ``make measure``
on the final layout puts their clock pins 44 to 62 ps ahead of the registers'
mean at SS. Because of this insertion the setup times in the Liberty views
are negative and the hold times large. The read-back gives these for a few
pins, from the clock pin, with every input driven by BUFx2 and the outputs
loaded as in the block's SDC (min / max for clock to output):

=================  ========  ===============  ===============  ===============  ===============
Pin                Clock     Setup, hold SS   Output SS        Setup, hold FF   Output FF
=================  ========  ===============  ===============  ===============  ===============
``ref_data[0]``    core_clk  -121.7, 196.2                     -74.2, 120.5
``cur_data[0]``    core_clk  -137.9, 216.9                     -74.7, 117.3
``ref_valid``      core_clk  72.5, 172.4                       30.9, 107.6
``out_ready``      core_clk  98.9, 179.9                       41.3, 111.6
``out_data[0]``    core_clk                   379.1 / 399.0                     213.1 / 220.8
``out_valid``      core_clk                   415.5 / 552.0                     233.8 / 304.1
``ref_ready``      core_clk                   442.5 / 542.2                     244.2 / 297.3
``axi_wdata[0]``   cfg_clk   -119.8, 203.2                     -75.1, 122.0
``axi_wvalid``     cfg_clk   -32.7, 211.5                      -20.7, 124.4
``axi_rdata[0]``   cfg_clk                    383.4 / 404.3                     213.3 / 221.5
``axi_rvalid``     cfg_clk                    394.6 / 478.4                     219.5 / 265.2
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
core_clk to cfg_clk  660.5 ps     18.6 ps     41.6 ps
cfg_clk to core_clk  518.1 ps     23.7 ps     69.8 ps
===================  ===========  ==========  ==========

If cfg_clk reaches its pin later than core_clk, the hold of core_clk to
cfg_clk paths (the event samples in the register file) and the setup of
cfg_clk to core_clk paths lose that skew. If it arrives earlier, the other
two lose it, and the hold of the table copy into the core binds. Hold binds
both ways. We keep 6 ps of each slack back, because flat timing at a top has
read hold inside an ASAP7 block 4 to 6 ps worse than the block timed alone.
That leaves the window below, measured in the top's timing as the late
arrival at one pin less the early arrival at the other.

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 12 ps (18.6 - 6)
earlier                       at most 17 ps (23.7 - 6)
============================  ========================

For example, a tree that delivers cfg_clk 10 ps after core_clk is within the
window, and one that delivers it 14 ps after is not. The views' own
extraction reads the block's worst hold 0.2 ps higher than sign-off's
parasitics (10.6 against 10.4 ps), which the 6 ps also covers. A top that
times the block flat, with ``tnr.v``, the SPEF and the SDC of each corner,
can use that result in place of the window.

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
* cope with ``ref_ready`` and ``cur_ready`` low, as *Daffodil-TNR interface*,
  section Handshake, gives,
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
workload power at TT, func mode          40.68 mW              ``power_mw``
leakage in it                            0.59 mW               ``leakage_power_mw``
SRAMs in it (Liberty plus 2.5 mW each)   22.09 mW              ``macro_power_mw``
static drop inside the block, VDD        0.45% (3.11 mV)       ir item drop/VDD
static drop inside the block, VSS        0.49% (3.45 mV)       ``ir_drop_pct``
share of the 2% limit left to the top    1.5% (10.5 mV) each
=======================================  ====================  ========================

The limit of 2% of 0.7 V (14 mV) holds for the sum of the drops, so the block
claims 0.5% of it and the top's grid may lose at most 10.5 mV between its
supply and the block's M9 straps. At SS the block's own drop read 0.60% on an
earlier layout with the same grid (run ir-grid-01), which leaves the top
1.4%. That reading has not been repeated on the 1.2 layout. The block's
figure treats every M9 strap as an ideal source along its whole length, so
how the top reaches the straps belongs to the top's share.

Scan
====

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan
flip-flops drive the chain from QN, so each stage inverts, and a chain with
an odd number of inversions returns its pattern inverted.

==========  ========  ======  =================
Chains      Clock     Length  Returns inverted
==========  ========  ======  =================
0 to 3      core_clk  851     yes
4 to 14     core_clk  850     no
15          cfg_clk   568     no
==========  ========  ======  =================

``tnr_scan_order.txt`` is traced from ``scan_out`` back to ``scan_in``
through the final database. For each chain it gives the clock, the length and
whether it returns its pattern inverted, and for each flop its chain, its
position (0 next to ``scan_in``), its instance name as in ``tnr.v`` and
whether it holds the complement of the bit shifted in. All 13,322 scan flops
are on the chains. The 114 spare flops among them lie on chain 10 (27),
chain 11 (70) and chain 15 (17).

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
worst setup 6 ps lower and its worst hold 0.2 ps higher than sign-off's
parasitics (45.4 and 10.6 ps in the read-back, against 51.4 and 10.4 ps).
Sign-off's figures are the block's.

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
their lengths, and the 798 spare cells are as described above. The port
budgets are unchanged too, since they are the DMA's and the fabric's own
delays. In scan shift both clocks still run at 10 ns. The grade's figures
are from its sign-off run signoff-08 (commit 22cca31), which also recorded
them as the grade's reference in ``runs/signoff.csv``.

``make GRADE=1250 views`` writes the grade's views into
``build/tnr_1250/views``, and ``make GRADE=1250 views-readback`` reads them
back into the ``readback.txt`` there. The file names carry the grade, but the
cell in every view is still ``tnr``, so one top library can hold only one of
the two grades.

============================================  ==================================
File                                          Counterpart at 941 ps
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

The grade's netlist differs from the base's in its clock tree. It splits
every clock gate of more than 192 registers into copies by location
(``u_icg`` with ``u_icg_part1`` up to ``u_icg_part10``), so ``tnr_1250.v``
holds 193 clock gates instead of 161, which a top's scan or power-intent
tooling may notice. The SRAM clock pins have their own BUFx12 in both grades.
The grade's chains have the base's lengths and clocks and together hold the
same 13,322 flops, with the spare flops on the same chains, but the other
flops are spread over chains 0 to 14 differently and every chain runs in
another order. The grade's patterns must therefore be built from
``tnr_1250_scan_order.txt``.

Clocks of the grade
-------------------

The registers are clocked about 19 ps earlier at SS than in the base, on
both clocks, so a top balanced for the base must be balanced again against
these arrivals:

========  ======  =============  ===================================
Clock     Corner  Mean arrival   Clock tree path in the Liberty view
                  at registers   (rising, min to max)
========  ======  =============  ===================================
core_clk  SS      254.3 ps       164.1 to 274.6 ps
core_clk  TT      186.1 ps
core_clk  FF      147.2 ps       96.4 to 158.9 ps
cfg_clk   SS      259.8 ps       250.3 to 268.6 ps
cfg_clk   TT      188.8 ps
cfg_clk   FF      147.4 ps       141.8 to 152.4 ps
========  ======  =============  ===================================

The read-back gives these port figures, taken as for the base (all in
ps):

=================  ========  ===============  ===============  ===============  ===============
Pin                Clock     Setup, hold SS   Output SS        Setup, hold FF   Output FF
=================  ========  ===============  ===============  ===============  ===============
``ref_data[0]``    core_clk  -89.3, 165.9                      -58.7, 104.6
``cur_data[0]``    core_clk  -94.7, 187.2                      -57.1, 102.5
``ref_valid``      core_clk  71.1, 157.5                       33.3, 95.8
``out_ready``      core_clk  39.1, 184.5                       17.9, 107.9
``out_data[0]``    core_clk                   369.6 / 390.2                     209.7 / 218.5
``out_valid``      core_clk                   402.2 / 477.7                     225.6 / 271.9
``ref_ready``      core_clk                   395.8 / 482.3                     223.4 / 276.2
``axi_wdata[0]``   cfg_clk   -93.4, 173.6                      -61.4, 106.7
``axi_wvalid``     cfg_clk   -11.9, 185.8                      -9.9, 108.6
``axi_rdata[0]``   cfg_clk                    356.6 / 375.8                     200.8 / 208.1
``axi_rvalid``     cfg_clk                    363.5 / 438.7                     205.5 / 246.0
=================  ========  ===============  ===============  ===============  ===============

Flat timing of the grade's views with its functional SDC gives these worst
slacks on the paths between the clocks:

===================  ===========  ==========  ==========
Paths                Setup at SS  Hold at FF  Hold at SS
===================  ===========  ==========  ==========
core_clk to cfg_clk  568.3 ps     21.7 ps     50.9 ps
cfg_clk to core_clk  348.3 ps     18.6 ps     50.0 ps
===================  ===========  ==========  ==========

Hold at FF binds both ways again. With the same 6 ps kept back the window
between the clock pins is 27 ps wide against the base's 29 ps, and it leans
the other way, since cfg_clk may come later by more than it may come
earlier:

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 15 ps (21.7 - 6)
earlier                       at most 12 ps (18.6 - 6)
============================  ========================

For example, a tree that delivers cfg_clk 14 ps before core_clk meets the
base's window but not this one, and one that delivers it 14 ps after meets
this one but not the base's. The window comes from the views' own parasitics,
which read the block's worst hold 0.7 ps higher than sign-off's (14.0 against
13.3 ps), against 0.2 ps for the base. A top that is close to the window
should time the block flat rather than rely on it.

Power of the grade
------------------

Each SRAM is counted at 3.0 mW beside its Liberty power, the base's 2.5 mW
scaled to the faster clock. The figures are estimates for the same reason as
for the base.

=======================================  ====================  ========================
Figure                                   Value                 Report key
=======================================  ====================  ========================
workload power at TT, func mode          48.15 mW              ``power_mw``
leakage in it                            0.60 mW               ``leakage_power_mw``
SRAMs in it (Liberty plus 3.0 mW each)   26.12 mW              ``macro_power_mw``
static drop inside the block, VDD        0.53% (3.68 mV)       ir item drop/VDD
static drop inside the block, VSS        0.58% (4.08 mV)       ``ir_drop_pct``
share of the 2% limit left to the top    1.4% (9.8 mV) each
=======================================  ====================  ========================

The block claims 0.6% of the 2% limit (14 mV), its worst rail rounded up, so
the top's grid may lose at most 9.8 mV between its supply and the block's M9
straps. At SS, ``make GRADE=1250 ir-compare`` read the release 1.1 grade's
own drop with sign-off's settings as 0.65% on VDD and 0.71% on VSS, which
leaves the top about 1.3%. It has not been run on the 1.2 layout. The base
draws 40.68 mW and drops 0.49%, so a top grid sized to the base's share of
1.5% must be checked again for this grade.

Views of the grade
------------------

The views' SPEF again comes from the flow's extraction. Read back at 800 ps
in func mode, it gives these worst slacks beside sign-off's:

==========================  ===========  ==========
Worst slack, func mode      Setup at SS  Hold at FF
==========================  ===========  ==========
read-back of the views      6.5 ps       14.0 ps
sign-off                    13.5 ps      13.3 ps
==========================  ===========  ==========

The views pass at 800 ps as a top reads them, with 6.5 ps of setup to
spare, so the hand-off carries their own SPEF, as for the base. Sign-off's
figures are the block's.

ECO 1
=====

ECO 1 changes the 941 ps base in metal only and makes the die revision 2 of
the register map (*Daffodil-TNR interface*, section Register map). For
software, ID reads 0x544E5202 on an ECO 1 die and 0x544E5201 on the base, and
STATUS bit 5 is OUT_STALL, a sticky flag that is set when CNT_OUT_STALL takes
a stall count. On the base that bit reads 0, so software should check ID
bits 7:0 before it relies on OUT_STALL.

``make ECO=1 views`` writes the ECO's views into ``build/tnr_eco1/views``,
and ``make ECO=1 views-readback`` reads them back into the ``readback.txt``
there. The files carry ``tnr_eco1`` in place of ``tnr`` (``tnr_eco1.gds``,
``tnr_eco1.lef``, ``tnr_eco1.v``, ``tnr_eco1_slow.lib`` and so on), and the
cell in every view is still ``tnr``. ECO 1's sign-off figures are from run
signoff-08, and the others in this section from the read-back of its views.

What stays
----------

The pins, their order, the outline and the ports are the base's.
``tnr_eco1.lef`` differs from ``tnr.lef`` only in listing the two supply
pins first, and the read-back gives the same outline, pins, straps and
obstructions. In the GDS every cell is the base's, at the same place and in
the same orientation, with 72,295 filler and decap cells as before. No cell
is added, removed, moved or resized.

The scan chains are unchanged. ``tnr_eco1_scan_order.txt`` is identical to
``tnr_scan_order.txt``, so the base's shift patterns shift the same on an
ECO 1 die. Capture differs, because the used spare flop and three read data
registers take new inputs, so patterns that capture must be built from
``tnr_eco1.v``.

Layout and netlist
------------------

The change lies in the wires of the ECO's 30 nets, on M2 to M5 with vias V1
to V4. Against ``tnr.gds``, 213 vias are added and 74 removed, and the V1
vias bring their own M1 landing pads. No other M1 shape changes.

``tnr_eco1.v`` holds the base's 42,877 instances with the same masters.
Sixteen of them change connections. The 13 spare cells below leave their
tie-low nets, and the gates among them drive the new nets
``eco_net_eco_g1`` to ``eco_net_eco_g12``. The D pins of
``u_axil.r_data_q[0]``, ``[1]`` and ``[5]`` move to the new read data logic,
bits 0 and 1 for the new ID and bit 5 for OUT_STALL. All 13 spares come from
the three islands at y = 106 um next to the register file.

============================  ==============================================
Part of the change            Spare cells
============================  ==============================================
read data bit 0               ``spare_153_106_inv1``, ``spare_153_106_aoi0``
read data bit 1               ``spare_153_106_inv0``, ``spare_153_106_nand0``,
                              ``spare_153_106_nand1``
read data bit 5               ``spare_171_106_inv1``, ``spare_171_106_nand0``,
                              ``spare_153_106_oai0``
OUT_STALL next state          ``spare_135_106_aoi0``, ``spare_171_106_oai0``,
                              ``spare_135_106_nor1``, ``spare_135_106_nor0``
OUT_STALL register            ``spare_153_106_cfgflop0``
============================  ==============================================

The OUT_STALL register ``u_regs.status_q[5]`` keeps the spare's instance
name in ``tnr_eco1.v``, so a tool that looks for the register must use
``spare_153_106_cfgflop0``. It stays at position 405 of chain 15, where it
holds the complement of the bit shifted in.

Timing views
------------

The Liberty views keep the base's pins and arcs, and the pixel ports' arcs
are unchanged. The AXI arcs move by a fraction of a picosecond, mostly with
the cfg_clk tree path. The table gives the largest change over the entries of
each table:

=====================================  =======================  =======================
Liberty figure                         Change at SS             Change at FF
=====================================  =======================  =======================
cfg_clk clock tree path, min and max   +0.08 ps                 +0.04 ps
core_clk clock tree path, max          +0.07 ps                 +0.04 ps
``axi_rdata[0]`` clock to output       +0.03 ps                 +0.02 ps
``axi_rdata[1]`` clock to output       +0.37 ps                 +0.18 ps
``axi_rdata[5]`` clock to output       +0.13 ps                 +0.07 ps
``axi_rdata[6]`` clock to output       +0.47 ps                 +0.22 ps
``axi_wdata[2]`` setup, hold           +0.47, -0.40 ps          +0.23, -0.20 ps
other AXI pins, any arc                at most 0.23 ps          at most 0.10 ps
``cfg_rst_n`` and scan pins, any arc   at most 0.12 ps          at most 0.06 ps
cfg_clk minimum period                 1,231.2 to 1,261.7 ps    674.8 to 683.7 ps
=====================================  =======================  =======================

The port figures of section Clocks move by 0.1 ps at most in the read-back,
and the longer cfg_clk minimum period stays far below the 1,882 ps period.
Flat timing of the ECO's views gives these slacks between the clocks:

===================  ===========  ==========  ==========
Paths                Setup at SS  Hold at FF  Hold at SS
===================  ===========  ==========  ==========
core_clk to cfg_clk  660.8 ps     18.5 ps     41.5 ps
cfg_clk to core_clk  516.5 ps     23.7 ps     69.8 ps
===================  ===========  ==========  ==========

The skew window stays at 12 ps later and 17 ps earlier (18.5 - 6 and
23.7 - 6). The block's worst setup at SS reads 45.4 ps as on the base, and
its worst hold at FF 10.1 ps against the base's 10.6 ps. Sign-off reads
setup +51.4 ps at SS and hold +9.9 ps at FF (base +10.4 ps), 40.68 mW at TT
and a static drop of 0.45% VDD and 0.49% VSS at TT, as on the base
(signoff-08).

ECO 1 on the grade
==================

The grade's dies take ECO 1 as well, in metal only on the grade's frozen
base, so that both products read revision 2 of the register map. ID, STATUS
and OUT_STALL read as section ECO 1 describes. The level is
``tnr_1250_eco1``. ``make GRADE=1250 ECO=1 views`` writes its views into
``build/tnr_1250_eco1/views`` as ``tnr_1250_eco1.gds``, ``tnr_1250_eco1.lef``,
``tnr_1250_eco1.v``, ``tnr_1250_eco1_slow.lib`` and so on, and ``make
GRADE=1250 ECO=1 views-readback`` reads them back at 800 ps into the
``readback.txt`` there. The cell in every view is still ``tnr``. Sign-off
figures in this section are from run signoff-10 and the others from the
read-back. Every comparison is made against the grade's own views
``tnr_1250.*``, not against the 941 ps base.

The change is ECO 1's logic, computed again on the grade's netlist. That
netlist has other net names and other spares nearest to the change, so the
metal differs from the 941 ps ECO's:

==============================  ==============================  ==============================
Figure                          ECO 1 at 941 ps                 ECO 1 on the grade
==============================  ==============================  ==============================
nets rerouted                   30                              29
base nets reused                14                              12
spare cells used                13                              13
spare islands                   three, at x = 135, 153 and      the same three, and one at
                                171 um on y = 106 um            x = 153 um, y = 87 um
vias added, removed             213, 74                         214, 85
OUT_STALL register              ``spare_153_106_cfgflop0``      ``spare_153_106_cfgflop0``
its place in chain 15           position 405, inverted          position 336, not inverted
==============================  ==============================  ==============================

The 29 nets are the 12 new gate outputs, 12 base nets that gain a spare input
or lose a register's D pin, the spare flop's QN net in chain 15 and the
tie-low nets of the four islands.

What stays on the grade
-----------------------

The pins, their order, the outline and the ports are the grade's.
``tnr_1250_eco1.lef`` differs from ``tnr_1250.lef`` only in listing the two
supply pins first, and the read-back gives the same outline, pins, straps and
obstructions. In the GDS every cell is the grade's, at the same place and in
the same orientation, with 72,296 filler and decap cells as before. No cell
is added, removed, moved or resized. The constraint files give the same
delays as the grade's and differ only in the register named as reference pin
for the cfg_clk input delays of the AXI ports.

The scan chains are unchanged. ``tnr_1250_eco1_scan_order.txt`` is identical
to ``tnr_1250_scan_order.txt``, so the grade's shift patterns shift the same
on an ECO 1 die of the grade. Capture differs, because the used spare flop and
three read data registers take new inputs, so patterns that capture must be
built from ``tnr_1250_eco1.v``. Patterns of the 941 ps ECO do not fit, since
the grade's chains have their own order.

Layout and netlist of the grade
-------------------------------

The change lies in the wires of the ECO's 29 nets, on M2 to M5 with vias V1
to V4. Against ``tnr_1250.gds`` the vias change as follows:

=====  =====  =======
Via    Added  Removed
=====  =====  =======
V1     48     36
V2     90     41
V3     54     8
V4     22     0
total  214    85
=====  =====  =======

The V1 vias bring their own M1 pads, which lie on the cells' M1 pins, so the
merged M1 is the grade's. No M1 shape changes, and M6 to M9 with their vias
are as before. Sign-off's wire total rises by 302 um, from 366,645 to
366,947 um (signoff-10).

``tnr_1250_eco1.v`` holds the grade's 42,965 instances with the same masters.
Sixteen of them change connections. The 13 spare cells below leave their
tie-low nets, and the gates among them drive the new nets
``eco_net_eco_g1`` to ``eco_net_eco_g12``. The D pins of
``u_axil.r_data_q[0]``, ``[1]`` and ``[5]`` move to the new read data logic,
bits 0 and 1 for the new ID and bit 5 for OUT_STALL. Twelve spares come from
the three islands at y = 106 um, as at 941 ps. The AOI21 that takes three
nets of the stall counter comes from the island at x = 153 um, y = 87 um,
because it is the free AOI21 nearest to the pins it joins.

============================  ==============================================
Part of the change            Spare cells
============================  ==============================================
read data bit 0               ``spare_153_106_inv1``, ``spare_153_106_aoi0``
read data bit 1               ``spare_153_106_inv0``, ``spare_153_106_nand0``,
                              ``spare_153_106_nand1``
read data bit 5               ``spare_171_106_inv0``, ``spare_171_106_nand0``,
                              ``spare_153_106_oai0``
OUT_STALL next state          ``spare_135_106_inv0``, ``spare_135_106_oai0``,
                              ``spare_153_87_aoi0``, ``spare_135_106_aoi0``
OUT_STALL register            ``spare_153_106_cfgflop0``
============================  ==============================================

The next state is built from an inverter, an OAI21 and two AOI21 here, where
the 941 ps ECO uses an AOI21, an OAI21 and two NOR2. The OUT_STALL register
``u_regs.status_q[5]`` keeps the spare's instance name in
``tnr_1250_eco1.v``, so a tool that looks for the register must use
``spare_153_106_cfgflop0``, the same name as at 941 ps. On the grade it
stays at position 336 of chain 15, where it holds the bit shifted in and not,
as at 941 ps, its complement.

Timing views of the grade
-------------------------

The Liberty views keep the grade's pins, arcs and table sizes, and most
entries move by a hundredth of a picosecond or not at all. The table gives
the largest change over the entries of each table:

=========================================  =======================  =======================
Liberty figure                             Change at SS             Change at FF
=========================================  =======================  =======================
cfg_clk clock tree path, min               +0.03 ps                 +0.04 ps
cfg_clk clock tree path, max               +0.06 ps                 +0.02 ps
core_clk clock tree path, min and max      at most +0.01 ps         at most +0.01 ps
``axi_rdata[0]`` clock to output           +0.05 ps                 +0.03 ps
``axi_rdata[1]`` clock to output           +0.10 ps                 +0.05 ps
``axi_rdata[3]`` clock to output           +0.15 ps                 +0.08 ps
``axi_rdata[5]`` clock to output           +0.04 ps                 +0.03 ps
``axi_wdata[2]`` setup, hold               -0.06, +0.06 ps          -0.03, +0.03 ps
``axi_wdata[5]`` setup, hold               -0.11, +0.11 ps          -0.06, +0.05 ps
other AXI pins, any arc                    at most 0.05 ps          at most 0.03 ps
``out_valid``, ``ref_ready``,              +0.19 ps                 +0.08 ps
``cur_ready`` clock to output, max
other pixel pins, any arc                  at most 0.01 ps          at most 0.01 ps
``core_rst_n`` setup                       -0.22 ps                 -0.09 ps
``cfg_rst_n`` and scan pins, any arc       at most 0.04 ps          at most 0.02 ps
cfg_clk minimum period                     1,245.3 to 1,254.1 ps    679.0 to 683.1 ps
=========================================  =======================  =======================

Unlike the 941 ps ECO, the grade's change reaches three pixel handshake
outputs. The late arcs of ``out_valid``, ``ref_ready`` and ``cur_ready`` all
start at ``u_core_reset.late`` of the core reset synchronizer. Its clock leaf
``clknet_leaf_67_core_clk`` also clocks a spare flop of the island at
x = 153 um, y = 106 um. The leaf's own wiring is unchanged, but its extracted
capacitance rises by 0.11 fF with the ECO's wires beside it, so the
synchronizer is clocked 0.15 ps later at SS, and the setup of ``core_rst_n``
into ``u_core_reset.meta`` on the same leaf moves with it. The
port figures of section Clocks of the grade move by 0.2 ps at most in the
read-back (the latest ``out_valid`` and ``ref_ready`` outputs), and the
longer cfg_clk minimum period stays far below the 1,600 ps period. Flat
timing of the ECO's views gives these slacks between the clocks:

===================  ===========  ==========  ==========
Paths                Setup at SS  Hold at FF  Hold at SS
===================  ===========  ==========  ==========
core_clk to cfg_clk  568.4 ps     21.7 ps     50.8 ps
cfg_clk to core_clk  348.2 ps     18.6 ps     50.1 ps
===================  ===========  ==========  ==========

The skew window stays at 15 ps later and 12 ps earlier (21.7 - 6 and
18.6 - 6). The block's worst setup at SS reads 6.5 ps and its worst hold at
FF 14.0 ps, both as on the grade's views. In shift mode the 800 ps bound from
``cfg_rst_n`` to ``u_axil.r_data_q[5]`` now runs through the bit 5 gates and
becomes the worst path, with 196.3 ps left against 294.0 ps on the grade,
whose worst was 203.7 ps. Sign-off's own parasitics give that path +207.7 ps
(+301.2 ps on the grade), just above sign-off's worst shift setup of
+207.0 ps, which is unchanged. Sign-off reads setup +13.5 ps at SS and hold
+13.3 ps at FF, 48.15 mW at TT and a static drop of 0.53% VDD and 0.58% VSS
at TT, all as on the grade's base (signoff-10).

Revision 2
==========

Revision 2 keeps the die, every pin's name, layer, place and order, the
layers, the clocks and modes, the port budgets, the 16 scan chains and the
spare-cell plan of release 1.3's 941 ps block. ``make dropin-check`` compares
its abstract with the pin table of release 1.3's rebuilt abstract
(``eco/tnr_r13_pins.txt``) and found the outline and all 955 pins equal
(signoff-12). The top swaps the views ``tnr.*`` for ``tnr_r2.*`` from
``make views``, and retimes with them: the cell is still ``tnr``. The register
map is revision 2, as with ECO 1. Figures below come from the views of
signoff-12 (commit 534b4da) as ``make views-readback`` read them, against
release 1.2's base.

Power
-----

The block draws 32.26 mW on the workload at TT against 40.68 mW, with 2.5 mW
for each SRAM as the limits give it (``power_mw``; estimate). The static drop
is 0.32% on VDD and 0.37% on VSS against 0.45% and 0.49%, so the top's share
of the 2% is unchanged or larger. Each SRAM's clock now passes a clock gate
that opens only for an access, so the memory clocks switch in 45 to 51% of
the cycles.

Clocks and ports
----------------

=====================================  ======================  ======================
Figure                                 Release 1.2             Revision 2
=====================================  ======================  ======================
core_clk insertion at SS, min to max   202.7 to 290.7 ps       175.4 to 279.9 ps
core_clk insertion at FF, min to max   120.8 to 168.7 ps       102.5 to 166.4 ps
cfg_clk insertion at SS, min to max    270.2 to 287.5 ps       238.8 to 273.5 ps
``cur_data[0]`` setup, hold at SS      -137.9 / 216.9 ps       -90.0 / 181.4 ps
``out_data[0]`` clock to output, SS    379.1 / 399.0 ps        404.2 / 433.0 ps
``axi_rdata[0]`` clock to output, SS   383.4 / 404.3 ps        352.2 / 375.6 ps
core_clk to cfg_clk hold at FF         18.6 ps                 27.4 ps
cfg_clk to core_clk hold at FF         23.7 ps                 17.7 ps
=====================================  ======================  ======================

Each port still meets its budget (sign-off's port checks pass), but the
Liberty figures move by up to 48 ps, so a top that was closed on release
1.3's views must be timed again. The cross-clock window of section Clocks
becomes, with the same 6 ps kept back:

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 21 ps (27.4 - 6)
earlier                       at most 11 ps (17.7 - 6)
============================  ========================

A top that delivers cfg_clk more than 11 ps ahead of core_clk, which release
1.2 allowed up to 17 ps, must move it.

Scan and spares
---------------

The chains keep their ports and clocks; their lengths and order come from
``tnr_r2_scan_order.txt``, which the test program must take. The 57 spare
islands of 14 cells keep their plan, with every cell within 13.7 um of one.

Revision 2 of the 1.25 GHz product
==================================

``tnr_1250_r2`` is revision 2's RTL closed at 800 ps (core_clk) and 1,600 ps
(cfg_clk), in the same die, pins, layers, modes, port budgets, 16 scan
chains and spare-cell plan. ``make GRADE=1250 dropin-check`` compares its
abstract with the pin table of release 1.3's grade (``tnr_1250_eco1``,
rebuilt by the recipe, ``eco/tnr_1250_eco1_r13_pins.txt``) and found the
outline and all 955 pins equal (signoff-14). The top swaps
``tnr_1250_eco1.*`` for ``tnr_1250_r2.*`` from ``make GRADE=1250 views``;
the cell is still ``tnr`` and the register map revision 2. Figures below
come from the views of signoff-14 as ``make GRADE=1250 views-readback``
read them and from that run's report, against release 1.3's grade as
rebuilt in records-02 and read the same way.

Power and drop
--------------

With each SRAM at 3.0 mW beside its Liberty power, as the grade's limits
count it, the block draws 38.14 mW on the workload at TT against 48.15 mW
(``power_mw``; estimate), 19.02 mW of it in the macros. The static drop is
0.38% on VDD and 0.44% on VSS against 0.53% and 0.58%, so the top keeps at
least 1.56% of the 2% for its own grid. The SRAM clocks switch only at
accesses, in 45 to 51% of the cycles.

Clocks and ports
----------------

=====================================  ======================  ======================
Figure                                 Release 1.3's grade     Revision 2
=====================================  ======================  ======================
core_clk mean at registers, SS/TT/FF   254.3/186.1/147.2 ps    260.8/191.0/151.5 ps
cfg_clk mean at registers, SS/TT/FF    259.9/188.9/147.5 ps    254.7/184.5/144.0 ps
core_clk insertion at SS, min to max   164.1 to 274.6 ps       175.0 to 277.0 ps
core_clk insertion at FF, min to max   96.4 to 158.9 ps        100.5 to 161.6 ps
cfg_clk insertion at SS, min to max    250.3 to 268.6 ps       245.8 to 262.8 ps
``cur_data[0]`` setup, hold at SS      -94.7 / 187.2 ps        -70.6 / 166.7 ps
``out_data[0]`` clock to output, SS    369.6 / 390.2 ps        389.3 / 416.1 ps
``axi_rdata[0]`` clock to output, SS   356.6 / 375.8 ps        348.7 / 367.7 ps
core_clk to cfg_clk hold at FF         21.7 ps                 25.0 ps
cfg_clk to core_clk hold at FF         18.6 ps                 18.4 ps
=====================================  ======================  ======================

Every port meets its budget (sign-off's port checks pass), but the Liberty
figures move by up to 26 ps, so a top closed on release 1.3's grade views
must be timed again. The core_clk registers are clocked 4.3 to 6.5 ps later and
the cfg_clk registers 3.5 to 5.2 ps earlier. The cross-clock window of section
Speed grade 1.25 GHz becomes, with the same 6 ps kept back:

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 19 ps (25.0 - 6)
earlier                       at most 12 ps (18.4 - 6)
============================  ========================

It is 4 ps wider than release 1.3's grade window on the late side and the
same on the early side. The views' own parasitics read setup +27.9 ps and
hold +14.0 ps at 800 ps, so the grade's views pass as the top reads them.

Scan, spares and clock gates
----------------------------

The chains keep their ports and clocks; their order comes from
``tnr_1250_r2_scan_order.txt``. The 57 spare islands of 14 cells keep their
plan, with every cell within 13.8 um of one. The grade splits every clock
gate of more than 192 registers into copies by place, so
``tnr_1250_r2.v`` holds 206 clock gates (release 1.3's grade: 193), among
them one for each SRAM clock, which a top's scan or power-intent tooling
may notice. Every gate opens in shift.

Revision 2 in a smaller outline
===============================

``tnr_r2s`` is revision 2 of the 1.0625 GHz product, the RTL and bench of
``tnr_r2`` unchanged, in a die of 209.52 x 104.76 um (21,949.3 um2, 80% of
``tnr_r2``'s 27,462.3 um2) for the next derivative's 2:1 slot. It keeps the
clocks and modes, the port budgets, the 16 scan chains, the spare-cell plan,
and every pin's name, direction, layer, edge and order. Only the pins'
places move, so the derivative's top takes a new abstract and a new pin
table, ``eco/tnr_r2s_pins.txt``, written from the abstract by ``make
OUTLINE=small pin-table``. The views are ``tnr_r2s.*`` from ``make
OUTLINE=small views``; the cell is still ``tnr`` and the register map
revision 2. ``make OUTLINE=small abstract-check`` compares the abstract with
``tnr_r2``'s pin table (``eco/tnr_r13_pins.txt``) by name, direction,
layer, edge and order, positions aside, and found all 955 pins equal
(signoff-16). Figures below come from the views of signoff-16 (commit
c4c65c8) as ``make OUTLINE=small views-readback`` read them, against
``tnr_r2``.

Outline and pins
----------------

The core is 207.36 x 102.60 um, 380 rows, 1.08 um inside the die on every
side. The LEF size and the GDS extent equal the outline.

===========  ====  =========================================================
Edge         Pins  Layers and pitch
===========  ====  =========================================================
south        809   405 on M5 at 0.384 um from x = 1.068 um, 404 on M3 between
                   them at 0.360 to 0.396 um, up to x = 156.204 um
north        144   M5 at 0.48 um, x = 87.468 to 156.108 um, with
                   ``core_clk`` at x = 104.748 um and ``cfg_clk`` at 105.228 um
east, west   0
===========  ====  =========================================================

The south row keeps the DMA's order from the west corner, four M5 tracks a
pin against five, so that it ends 9 um short of the band in front of the
chroma and current-block macros. The DMA's pins must be pitched to match. The
north row keeps the scan and reset pins west of ``core_clk`` and the AXI4-Lite
port east of ``cfg_clk``, at ten M5 tracks a pin against twelve. The
abstract obstructs the whole outline as in ``tnr_r2``, and the same halo and
open band in front of the north pins apply.

Power and drop
--------------

The supply pins keep their width and pitch, so the smaller die has fewer of
them:

======  =========================================  ====================================
Rail    M9, north-south, 103.2 um long             M8, east-west, 207.36 um long
======  =========================================  ====================================
VDD     19 straps, the first at x = 9.48 um        10 straps, the first at y = 5.48 um
VSS     19 straps, the first at x = 6.28 um        10 straps, the first at y = 2.28 um
======  =========================================  ====================================

=======================================  ====================  ========================
Figure                                   Value                 Report key
=======================================  ====================  ========================
workload power at TT, func mode          31.98 mW              ``power_mw``
SRAMs in it (Liberty plus 2.5 mW each)   16.05 mW              ``macro_power_mw``
static drop inside the block, VDD        0.40% (2.81 mV)       ir item drop/VDD
static drop inside the block, VSS        0.40% (2.82 mV)       ``ir_drop_pct``
share of the 2% limit left to the top    1.5% (10.5 mV) each
=======================================  ====================  ========================

The block draws 0.27 mW less than ``tnr_r2`` (32.26 mW) and drops 0.40%
on each rail against 0.32% and 0.37%, with 19 straps a rail to enter by
instead of 21. That is still within the 0.5% that the block claims of
the 2%, so the top keeps its share of 1.5% (10.5 mV), and the measured drop
leaves it 1.60%. The drop is computed with an ideal supply on all 19 straps
of each rail, so the top must feed every one of them, and how it reaches them
belongs to its share.

Clocks and ports
----------------

=====================================  ======================  ======================
Figure                                 ``tnr_r2``              ``tnr_r2s``
=====================================  ======================  ======================
core_clk insertion at SS, min to max   175.4 to 279.9 ps       178.2 to 279.9 ps
core_clk insertion at FF, min to max   102.5 to 166.4 ps       101.3 to 162.1 ps
cfg_clk insertion at SS, min to max    238.8 to 273.5 ps       257.8 to 275.8 ps
``cur_data[0]`` setup, hold at SS      -90.0 / 181.4 ps        -27.1 / 135.8 ps
``out_data[0]`` clock to output, SS    404.2 / 433.0 ps        378.7 / 401.8 ps
``axi_rdata[0]`` clock to output, SS   352.2 / 375.6 ps        371.0 / 391.4 ps
core_clk to cfg_clk hold at FF         27.4 ps                 21.0 ps
cfg_clk to core_clk hold at FF         17.7 ps                 18.6 ps
=====================================  ======================  ======================

Every port meets its budget (sign-off's port checks pass). The mean arrival
at the registers is 266.5 ps at SS and 154.7 ps at FF for core_clk, and
267.5 ps and 152.7 ps for cfg_clk. The cross-clock window of section Clocks
becomes, with the same 6 ps kept back:

============================  ========================
cfg_clk pin against core_clk  Allowed skew
============================  ========================
later                         at most 15 ps (21.0 - 6)
earlier                       at most 12 ps (18.6 - 6)
============================  ========================

The views' own parasitics read setup +41.1 ps at SS and hold +11.0 ps at FF
in functional mode, and shift setup +243.8 ps, so the views pass as the top
reads them.

Scan, spares and clock gates
----------------------------

The chains keep their ports and clocks; their order comes from
``tnr_r2s_scan_order.txt``. The spare islands keep their 20 um grid, so the
smaller die holds 46 islands of 14 cells (644 spare cells and 92 spare
flops, 77 on core_clk and 15 on cfg_clk), with every cell within 13.7 um of
one. ``tnr_r2s.v`` holds 176 clock gates, as ``tnr_r2`` does, every one
open in shift.
