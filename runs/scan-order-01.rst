scan-order-01: chain order by clock gate
========================================

We ran the full RTL and flow as of commit 9cdcb17 from synthesis through the
routed ECO twice on the same netlist, once with the chains stitched in
location strips and once with the chains ordered by clock gate. Everything
else was the same. The flow gave the same figures when we ran each case again
with four threads.

Cause
-----

After the clock tree the hold repair stopped at its buffer limit (RSZ-0508,
7,693 buffers) with 7,064 endpoints found failing, and 3,440 of these buffers
drove scan inputs. Chain neighbours in a location strip usually sit behind
different clock gates. The tree builds one branch per gate, so two gates can be
apart by most of the tree's skew, while the QN to SI hop is a few microns of
wire. Before repair, at the fast corner, the scan input hops split as follows.

==========================  =======  =====================
Neighbours                  Hops     SI hold under 10 ps
==========================  =======  =====================
on one leaf net             5,908    1
one gate, two leaf nets     854      48
behind two clock gates      6,430    4,733
from a scan_in port         16       15
==========================  =======  =====================

The functional constraints hold ``scan_en`` at 0, yet the SI hold checks stay,
because the scan flop's Liberty has an unconditional hold arc on SI besides the
conditional ones. The shift constraints give the same SI slack on every flop,
and the clock passes through the gates in both modes. So the flow's repair
against the functional constraints also repairs the shift paths, which do need
hold at the fast corner, and the cure is less skew between neighbours.

Fix
---

``flow/scan_stitch.tcl`` now groups the flops by the clock gate above them
(or the clock port for ungated flops, 163 groups in all). The groups follow
each other from west to east by mean x, and the core sequence is cut into 15
chains of equal count. Inside a group the flops follow a Hilbert curve, then
2-opt moves within 60 places shorten the wire. Only 161 hops cross groups. The
chain ends and the synchronizer rule are unchanged, and so is the chain
report.

Results
-------

====================================  ==================  ==================
Item                                  location strips     by clock gate
====================================  ==================  ==================
SI hold under 10 ps before repair     4,797               172
hold endpoints found after the tree   7,064               2,160
hold buffers after the tree           7,693 (limit hit)   4,054
of them on scan inputs only           3,440               186
hold buffers after the ECO            9,975               6,095
of them on scan inputs only           4,907               288
hold buffer area after the ECO        803 um2             495 um2
standard-cell area after the ECO      8,206 um2           7,907 um2
setup / hold WNS after the tree       +39.4 / +4.9 ps     +44.0 / +10.0 ps
setup / hold WNS after the ECO        +47.2 / +5.4 ps     +51.3 / +9.1 ps
flop-to-flop scan wire                17.1 mm             27.5 mm
scan port wires (32)                  1.8 mm              3.1 mm
global route wirelength               448.2 mm            456.1 mm
global route overflow                 0                   0
router violations                     0                   0
====================================  ==================  ==================

Hold buffers are counted by their names (``hold*``) and sorted by the pins
that they feed in the end. The cell area leaves out taps, decaps and fill. On
the new order the scan shift simulation passed on the placed and on the final
netlist, the cut in chain 7 was found, the floorplan check passed all 51
items, and the clock measurements passed in both modes at both corners
(core_clk skew 48.2 ps slow, 30.8 ps fast). We did not run sign-off on either
layout.

Open points
-----------

The global route margin is one track. Two earlier forms of the new order,
with 34.8 mm and 28.1 mm of scan wire, each ended global routing with one
gcell edge one track over its adjusted capacity (FLW-1010). Five of the 19
nets on that edge, near the chroma macro's pins, carried a scan hop.

After the ECO, seven clock pins of the new run were over the 60 ps clock slew
limit (62.8 to 72.3 ps, at three macro clock buffers and four clock gates of
the east macros), against none in the old run. The scan order does not touch
the tree, but the tree differs a little between the two placements.
