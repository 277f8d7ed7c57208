spares-01: spare-cell islands in the base of release 1.2
========================================================

Release 1.1 had no spare cells, so any change after tape-out would have needed
new base masks. From commit fe32021 every layout of both grades gets spare
islands in one step after global placement, just before the scan chains are
stitched (``flow/spares.tcl``, settings ``TNR_SPARE_*`` in
``flow/config.mk``). The base was then signed off with ``--record`` and
frozen at commit 63548bb (1.0625 GHz) and recorded at 22cca31 (1.25 GHz,
same scripts). The figures of 1.1 are those of signoff-06.

Islands
-------

The row areas (a full-width strip under the SRAM stacks and the area between
them) are cut into tiles of at most 20 um with an island at the middle of each,
so no cell is more than half a tile's diagonal, 14 um, from one. The ten
islands next to a pin band are moved clear of it. Each island holds fourteen
LVT cells, with the combinational ones tied low and open at the output, and
both flops on the ungated clock and in the chains with D tied low.

===========================  ========  ========================================
Cell                         Count     Master
===========================  ========  ========================================
two-input NAND               114       ``NAND2xp5_ASAP7_75t_L``
two-input NOR                114       ``NOR2xp33_ASAP7_75t_L``
inverter                     114       ``INVx1_ASAP7_75t_L``
buffer                       57        ``BUFx2_ASAP7_75t_L``
AOI21, OAI21, XOR2           57 each   ``AOI21xp5``, ``OAI21xp5``, ``XOR2xp5``
tie-high, tie-low            57 each   ``TIEHIx1``, ``TIELOx1``
scan flop on core_clk        97        ``SDFHx1_ASAP7_75t_L``
scan flop on cfg_clk         17        ``SDFHx1_ASAP7_75t_L``
total                        798       57 islands, 1.86% of placed cells
===========================  ========  ========================================

The plan asked for about 1.5%. The grid that keeps every cell within 14 um of
an island needs 57 islands, and fourteen cells each give 1.86% of the 1.0
base's 42,873 cells. The 17 islands within 30 um of the register file's
registers clock one of their two flops on cfg_clk.

.. image:: ../doc/images/spare-islands.png
   :width: 100%

The picture (``make spare-picture``, 1.0 base) shows the islands in orange
and the cfg_clk flops in purple, the SRAM stacks in blue at the west and east
edges.

Reach, from ``make measure-spares-final`` on the final DEF:

============================================  ===========  ===========
Largest distance                              1.0 base     Grade base
============================================  ===========  ===========
any cell to an island                         13.7 um      13.6 um
any cell to a core_clk spare flop             13.3 um      13.4 um
a register-file cell to a cfg_clk spare flop  11.8 um      12.4 um
============================================  ===========  ===========

The measure fails on a copy of the layout without the four islands nearest the
middle (``make measure-spares-fault``, in CI): the reach becomes 28 um.

Chains
------

The stitcher takes the spare flops in by clock group. All core_clk spares are
in the ungated core_clk group and land on chains 10 (27) and 11 (70), the
cfg_clk spares on chain 15 (17). Chains 0 to 14 hold 850 or 851 flops, chain 15
holds 568, against 844 and 551 in 1.1. Scan wire grew from 27.5 to 29.0 mm.
The scan shift simulation passes through all 16 chains on the final netlist
in both grades.

Cost
----

Slacks, power, drop and wire are sign-off's (signoff-08). Power is the
workload's at TT.

==============================  ==============  ==============  ==============  ==============
Figure                          1.0, 1.1        1.0, 1.2 base   Grade, 1.1      Grade, 1.2
==============================  ==============  ==============  ==============  ==============
setup at SS, func (ps)          +44.4           +51.4           +38.1           +13.5
setup at SS, shift (ps)         +289.7          +298.3          +199.9          +207.0
hold at FF (ps)                 +11.0           +10.4           +9.2            +13.3
placed cells                    41,809          42,873          41,413          42,961
cell area (um2), utilization    7,852, 52.95%   7,967, 53.38%   7,822, 52.84%   7,978, 53.42%
SLVT share of cells             1.61%           1.77%           5.28%           6.01%
wire length (um)                358,180         362,988         360,268         366,645
power (mW), leakage             40.03, 0.59     40.68, 0.59     47.63, 0.60     48.15, 0.60
static drop at TT, VDD / VSS    0.44 / 0.49%    0.45 / 0.49%    0.53 / 0.58%    0.53 / 0.58%
==============================  ==============  ==============  ==============  ==============

The spares take 84.8 um2 of cell area, of the 114.9 um2 that 1.0's cell area
grew by; the rest is repair and tree buffering of a layout that came out
differently. Power rose by 0.65 mW in 1.0 and 0.52 mW in the grade. The wire
grew by 1.3% in 1.0 and 1.8% in the grade, 1.5 mm of it in the longer chains.

In 1.0 setup rose by 7 ps, which we read as the spread of one layout against
another rather than a gain from the spares. The grade lost
24.6 ps of setup, to +13.5 ps. Its worst path is the chroma stage 5 to 6
path, which loses about 19 ps to the skew between two clock-gate branches,
then ``u_select`` into the ``u_sad`` row sums. Two trial layouts of the grade
(the old SRAM clock buffering with spares, and the new buffering with two
islands only) gave about the same loss at the flow's own report (+6.5 and
+14.7 ps against +32.3 ps before), so the loss comes with any change to the
grade's placement, whose clock-gate split was tuned on the 1.1 layout. The
grade still meets every check that sign-off judges but its tool row, and its
margin is listed as a weakness in the README.

SRAM clock buffer
-----------------

The buffer in front of each SRAM clock pin was placed at the pin and fed from
an upper tree net whose driver stood about 115 um away, so that wire came
ahead of its input (64.8 ps of slew at SS beside ``u_win_odd`` in 1.1). The
buffer, now a BUFx12, is tried at the pin and then moved towards the tree
net's driver in steps of a fifth, and a net is taken only where the slew at
the buffer's pins and the SRAM pin stays within 55 ps in the placement
estimate.

===================================  ===========  ===========  ===========  ===========
Slew at SS (ps)                      1.0, 1.1     1.0, 1.2     Grade, 1.1   Grade, 1.2
===================================  ===========  ===========  ===========  ===========
buffer input beside ``u_win_odd``    64.8         42.7         61.6         45.4
worst of the four buffer inputs      64.8         45.4         61.6         47.4
SRAM clock pins                      36.8-38.0    28.0-28.8    36.6-37.8    28.1-35.2
===================================  ===========  ===========  ===========  ===========

The slews of 1.2 were read in the trial layouts whose final layouts the
frozen base repeats (``build/tnr`` was made from them, with equal stamps), and
with sign-off's SS parasitics.

Not checked
-----------

No spare has been used in the base, and none is timed: their inputs are tied
and their outputs open. Their leakage is counted in the power above.
