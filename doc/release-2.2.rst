==========================
Daffodil-TNR release 2.2
==========================

Release 2.2 adds level ``tnr_r2s``: revision 2 of the 1.0625 GHz product,
the RTL and locked bench of ``tnr_r2`` unchanged, laid out again in a die of
209.52 x 104.76 um for the SoC's next derivative, whose slot is 2:1 and at
most 80% of the present block's area. ``make OUTLINE=small signoff`` builds
it beside ``make signoff`` (``tnr_r2``) and ``make GRADE=1250 signoff``
(``tnr_1250_r2``). ``tnr_r2s`` is signed off (SIGNOFF PASS) and frozen with
its tape-out record. Its pins keep every name, direction, layer, edge and
order but move along their edges, so it is not a drop-in: the top takes its
own abstract and pin table. ``tnr_r2`` and ``tnr_1250_r2`` are unchanged and
still rebuild their tape-out records. Release 1.3 (commit c007690) stays
history and rebuilds by the README's recipe.

What changed
============

The level. ``OUTLINE=small`` selects the derivative's build folder, design
description (``design_r2s.json``, the clocks of ``tnr_r2``, so the bench,
coverage and power workload run at 941 ps), flow settings
(``flow/config_r2s.mk``), sign-off configuration and views ``tnr_r2s.*``.
Only the derivative's build reads its settings. The pin rows take their
track counts from the settings, with ``tnr_r2``'s as defaults, and both
frozen levels rebuilt their records after that change. No RTL changed.

The floorplan. The die is sized by 380 rows and stays 2:1 by construction.
The macro stacks keep their places at the two ends, so the strip under each
stack drops from 21.3 to 8.88 um and the centre between the pin bands from
about 144 x 115 um to about 121 x 103 um. The south pin row keeps the DMA's
order from the west corner at four M5 tracks a pin (0.192 um) and ends at
x = 156.2 um, 9 um short of the east stack's pin band; at five tracks, as in
``tnr_r2``, it would have run under ``u_win_chroma``, with every descriptor
bit and handshake. The north row takes ten tracks a pin and ends at
156.1 um, clear of ``u_cur``'s band. Three tracks between the two bands, the
other choice, routed as well at global route but lost 15 ps of setup: the
port registers and the output packer crowded the centre's south and pushed
the SAD's row sums north (runs/outline-01, with pictures). The pin bands,
placement density, guides and layer adjustments are ``tnr_r2``'s.

The macro clocks lead the registers by 65 ps at SS in the derivative against
60 ps in ``tnr_r2``. At 60 ps ``u_win_odd`` took four hold buffers on its
write data pins; at 65 ps no macro pin has one, for 10.5 ps of setup on that
first layout (runs/outline-01).

Checks. The floorplan, cell and view checks and the port-lag bound of
``make macro-pins`` read the level's own figures from its settings: for the
derivative 380 rows, 57.7% starting utilization, at most 70% placed, a strip
of at least 8.8 um, a view of 209.52 x 104.76 um and a lag of at most 6.2 ps
(``tnr_r2``'s 1.2 ps plus 5). ``make check-figures`` prints every level's
figures and fails if a frozen level's figures change, and ``make OUTLINE=small
outline-faults`` shows each check failing on a bad input at the derivative's
figures. The abstract check compares the derivative's pins with ``tnr_r2``'s
table positions aside, and fails on two pins exchanged. ``make ci`` adds the
derivative's flow through placement with its constraint, supply, floorplan,
spare and abstract checks, sign-off's early run and the failing cases that
need no routing.

Area
====

===============================  ============  ============  ========
Figure                           ``tnr_r2``    ``tnr_r2s``   Saved
===============================  ============  ============  ========
die                              27,462.3 um2  21,949.3 um2  20.1%
core                             26,707.6 um2  21,275.1 um2  20.3%
utilization at synthesis         46.0%         57.7%
utilization routed               53.3%         66.6%
placed cells                     42,869        42,194        675
wire length                      382,288 um    359,437 um    6.0%
===============================  ============  ============  ========

The cells are the same design; the derivative places 445 fewer hold buffers,
166 fewer repair buffers and 154 fewer spare cells (46 islands against 57),
and 123 more clock buffers.

Power and timing
================

On the locked bench's workload at TT, with 2.5 mW for each SRAM as the
limits give it (estimates), from signoff-16 and signoff-12:

=================================  ===================  ============  ============
Figure                             Limit                ``tnr_r2``    ``tnr_r2s``
=================================  ===================  ============  ============
setup at SS                        941 ps               +51.3 ps      +49.1 ps
hold at FF                         0                    +11.4 ps      +10.7 ps
shift setup at SS                  10 ns                +295.2 ps     +251.5 ps
power, workload at TT              at most 34.0 mW      32.26 mW      31.98 mW
power outside the macros           at most 17.5 mW      16.21 mW      15.94 mW
static IR drop                     2%                   0.37%         0.40%
SLVT share                         25%                  1.66%         1.64%
coverage, lines and branches       90%                  99.8%, 99.7%  99.8%, 99.7%
mutants, all and control           26/30, 14/20         30/30, 18/20  30/30, 18/20
=================================  ===================  ============  ============

Setup lost 2.2 ps on the same limiting paths, ``u_select`` into the
``u_sad`` row sums, whose data path is 6.5 ps longer in the smaller centre
while the clocks give back 5.4 ps. Hold lost 0.7 ps and sits at the routed
repair's margin in both. Power fell 0.27 mW, from shorter wires and fewer
hold and repair buffers, with 0.10 mW more in the clock tree. The drop rose
to 0.40%, with 19 straps on each rail instead of 21, and still leaves the
top its 1.5% (the integration notes). The port registers stay within
8.4 ps of the registers' mean against a window of 47 ps along the shorter
south row, and the macro clocks lead by 68.6 to 81.0 ps at SS with hold of
+15.4 ps or more at every macro input at FF. runs/signoff-16 compares the
five worst paths of each kind and the power by group.

Signed off and open
===================

``make OUTLINE=small signoff`` (signoff-16, working tree of c4c65c8) gives
SIGNOFF PASS with every group, the area, aspect and power goals included, and
our own checks pass: scan shift through all 16 chains, the four-state reset
check, clocks and port registers, cells, SLVT share and utilization at the
derivative's figures, spare islands, reach and spare flops, the abstract
check, ``make macro-pins`` and ``make clock-gates`` (176 gates, gating setup
+141.1 ps or more at SS and hold +60.2 ps or more at FF). The views were read
back and timed at 941 ps with their own parasitics: setup +41.1 ps, hold
+11.0 ps.

From clean checkouts with the locked limits beside them (signoff-17):
``make OUTLINE=small signoff SIGNOFF_ARGS=--release`` at 8cbeaab gave
SIGNOFF PASS with every release bar and record check passed and the final DEF
equal to ``eco/tnr_r2s.digest``. ``make signoff`` at b20eca5, after the
derivative's last change to a layout input, rebuilt ``tnr_r2`` with SIGNOFF
PASS and its final DEF equal to its tape-out record. ``make GRADE=1250
signoff`` at 8cbeaab gave SIGNOFF OPEN on the grade's coverage ``tool:`` row
alone, with its final DEF equal to its record, as in release 2.1. On clean
clones of this release's commit, 6da77e3, ``.ci/run`` passed in 14 minutes
and ``make OUTLINE=small signoff`` and ``make signoff`` gave SIGNOFF PASS with
their records matched, ``tnr_r2``'s at the second attempt after the disk
filled during the first (runs/signoff-17).

Open items:

* The derivative's drop was computed with an ideal supply on every M9 strap;
  how its new top feeds the 19 straps of each rail is the top's to check.
* Why the derivative's clock tree has 123 more buffers than ``tnr_r2``'s, and
  which net the 2.2 ps of setup went to, were not traced.
* The open items of releases 2.0 and 2.1 stand: ``tnr_1250_r2`` is SIGNOFF
  OPEN on its coverage ``tool:`` row, the macro gates' saving rests on the
  fakeram Liberty's idle-edge charge, the SRAMs have typical views only and
  no layout, and sign-off counts the two proven mutant survivors (README,
  section Open items and known weaknesses).
