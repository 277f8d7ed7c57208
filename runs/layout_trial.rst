First layout after placement
============================

We took the first full netlist (33,341 cells after synthesis, 13,208 registers, scan stitched after global
placement) from its detailed placement through the clock tree, global and detailed routing, the routed
ECO, fill, the final report, the hand-off views and our own clock and cell measurements, all by make. The
SRAMs have a typical view only, so every figure here is an estimate.

Global route overflow
---------------------

With the platform's 0.25 adjustment on every layer, global routing ended with one gcell edge over its
adjusted capacity, always on a dense patch of read-mux logic and flops at the inner edge of a keep-out band
in front of a macro stack (x 194 to 198 um, y 45 to 54 um in front of the east stack). The hold buffers that
the global-route repair added in that patch brought the overflow back after the first clean route.

The fix was twofold. The horizontal layers keep more of their tracks (M2 0.15, M3 0.15, M4 0.05, M5 0.10,
M6 0.05, M7 0.10), and the repair at global route mends only what routing breaks (hold margin 0, after
10 ps behind the tree). Global route then ended without overflow, and detailed routing finished with no
violations.

==================================  =========  ====  ===========  ========  =========
Adjustments (M2 M3 M4 M5 M6 M7)     Overflow   WNS   Hold worst   DRC       Area
==================================  =========  ====  ===========  ========  =========
0.25 on all                         1 edge     +42   +10.0        not run   50.1 %
0.30 0.20 0.10 0.15 0.10 0.15       2 edges    +40   +10.0        not run   50.1 %
0.15 0.15 0.05 0.10 0.05 0.10       0          +40   +1.7         0         49.9 %
==================================  =========  ====  ===========  ========  =========

Result of the chain
-------------------

=====================  ==========  =====  ==========
Stage                  Setup WNS   TNS    Hold worst
=====================  ==========  =====  ==========
Tree and repair        +39.6 ps    0      +8.9 ps
Global route           +40.1 ps    0      +1.7 ps
Detailed route         +51.9 ps    0      +0.7 ps
Routed ECO             +52.0 ps    0      +5.3 ps
=====================  ==========  =====  ==========

The register tree of core_clk has a mean insertion of 248 ps at the slow corner and 144 ps at the fast one,
with 52 ps and 33 ps of skew. The 1,370 port registers lie within 17.9 ps of the mean at the slow corner,
inside the 47 ps window. cfg_clk gets five buffers at its port and comes within 6 ps of core_clk's mean.
Utilization is 50.1 % and SLVT cells are 2.7 % of all cells.

Open
----

About 10,000 hold buffers were added, over half of them in front of scan inputs, where chain neighbours sit
on different leaf nets of the tree. The flow's own IR estimate read 1.6 % here and 2.1 % in an earlier run of
the same chain, against the 2 % limit.

Sign-off's slack, clocks and electrical checks ran on this layout. The clocks check passed (tree, clock slew
at the typical corner, port-register skew in both modes at every corner). Functional timing passed at all three
corners: setup +55.9 ps at SS, hold +20.8, +12.2 and +6.9 ps at SS, TT and FF. In shift mode five paths
from cfg_rst_n to AXI ready and valid outputs failed by up to 293 ps against a bound of the reset input that
does not suit outputs, and 11 scan outputs had no port buffer. The flow now buffers every output port that
logic drives straight, and the shift constraint is being changed.
