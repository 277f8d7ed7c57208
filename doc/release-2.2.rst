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
history and rebuilds by the recipe in its release note (doc/release-1.3.rst,
section Rebuilding release 1.3).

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
their records matched, ``tnr_r2``'s at the second attempt. The first failed
its faults group when the disk filled and fault ``cur_closed``'s bench could
not be compiled (runs/signoff-17).

Open items:

* The derivative's drop was computed with an ideal supply on every M9 strap;
  how its new top feeds the 19 straps of each rail is the top's to check.
* Why the derivative's clock tree has 123 more buffers than ``tnr_r2``'s, and
  which net the 2.2 ps of setup went to, were not traced.
* The open items of releases 2.0 and 2.1 stand: ``tnr_1250_r2`` is SIGNOFF
  OPEN on its coverage ``tool:`` row, the macro gates' saving rests on the
  fakeram Liberty's idle-edge charge, the SRAMs have typical views only and
  no layout, and sign-off counts the proven mutant survivors (section Known
  weaknesses below).

Figures by level
================

These tables stood in the README until it was shortened after this release.
Each figure names the run and commit that made it. Figures from paths
through the SRAMs, and all power figures, rest on their typical-only timing
view and the limits' 2.5 mW (941 ps) or 3.0 mW (800 ps) per SRAM, and are
estimates.

Each level's routed layout is drawn by ``make picture`` at the same width:
``tnr_r2`` from signoff-12 (commit 534b4da) in `images/tnr_r2-routed.png
<images/tnr_r2-routed.png>`_, which the README shows, ``tnr_1250_r2`` from
signoff-14 (commit 090b9d0) in `images/tnr_1250_r2-routed.png
<images/tnr_1250_r2-routed.png>`_, and the derivative from signoff-16
(commit c4c65c8) below. Its south pin row ends at x = 156 um, short of the
east stack.

.. image:: images/tnr_r2s-routed.png
   :alt: Routed layout of tnr_r2s

Revision 2 in the smaller outline, 1.0625 GHz (``tnr_r2s``)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk period, SS 0.63 V 100 C with 5% OCV
     - 941 ps
     - setup slack +49.1 ps (``tnr_r2`` +51.3)
     - signoff-16, c4c65c8
   * - hold, FF
     - 0 ps
     - +10.7 ps (``tnr_r2`` +11.4)
     - signoff-16, c4c65c8
   * - cfg_clk
     - 1,882 ps, core_clk / 2
     - met in both modes
     - signoff-16, c4c65c8
   * - scan shift, 16 chains at 100 MHz
     - met
     - setup +251.5 ps at SS; shift simulation through all chains passes
     - signoff-16, c4c65c8
   * - pixel and AXI4-Lite port budgets
     - 375 and 1,030 ps each way
     - met; port registers within 8.4 ps of the mean (window 47 ps)
     - signoff-16, c4c65c8
   * - throughput
     - 64 cycles per block
     - 64
     - signoff-16, c4c65c8
   * - power, workload at TT
     - at most 34.0 mW
     - 31.98 mW (``tnr_r2`` 32.26)
     - signoff-16, c4c65c8
   * - power outside the macros
     - at most 17.5 mW
     - 15.94 mW (``tnr_r2`` 16.21)
     - signoff-16, c4c65c8
   * - SLVT share
     - at most 25% of cells
     - 1.64%
     - signoff-16, c4c65c8
   * - outline
     - die at most 21,969.8 um2, width twice the height
     - 209.52 x 104.76 um, 21,949.3 um2, aspect 2.000; 66.6% utilization
     - signoff-16, c4c65c8
   * - pins
     - ``tnr_r2``'s names, directions, layers, edges and order
     - 955 pins equal, positions aside
     - signoff-16, c4c65c8
   * - placed cells
     - at most 85,000
     - 42,194 with 644 spare cells
     - signoff-16, c4c65c8
   * - spare cells
     - islands about 20 um apart
     - 46 islands of 14; every cell within 13.7 um of one
     - signoff-16, c4c65c8
   * - SRAM clock lead
     - hold at every macro input, no hold buffer on a macro pin
     - leads 68.6 to 81.0 ps at SS; hold +15.4 ps or more at FF; no hold buffer
     - signoff-16, c4c65c8
   * - clock gates
     - gating check at every gate
     - 176 gates, setup +141.1 ps or more at SS, hold +60.2 ps or more at FF
     - signoff-16, c4c65c8
   * - static IR drop, macros at 2.5 mW
     - 2% per rail
     - 0.40% VDD, 0.40% VSS
     - signoff-16, c4c65c8
   * - DRC, LVS, antennas
     - clean
     - clean; ASAP7 has no antenna rules
     - signoff-16, c4c65c8
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.7% branches
     - signoff-16, c4c65c8
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 18 of 20
     - signoff-16, c4c65c8
   * - macro gate faults
     - the bench fails each
     - 12 of 12
     - signoff-16, c4c65c8


The derivative saves 20.1% of the die and 20.3% of the core. Its floorplan
keeps the macro stacks at the two ends; the south pin row runs at four M5
tracks a pin from the west corner and ends short of the east stack, and the
macro clocks lead by 65 ps instead of 60 (runs/outline-01, and
section What changed above).

Revision 2, 1.0625 GHz (``tnr_r2``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk period, SS 0.63 V 100 C with 5% OCV
     - 941 ps
     - setup slack +51.3 ps (release 1.2 +51.4)
     - signoff-12, 534b4da
   * - hold, FF
     - 0 ps
     - +11.4 ps (release 1.2 +10.4)
     - signoff-12, 534b4da
   * - cfg_clk
     - 1,882 ps, core_clk / 2
     - met in both modes
     - signoff-12, 534b4da
   * - scan shift, 16 chains at 100 MHz
     - met
     - setup +295.2 ps at SS; shift simulation through all chains passes
     - signoff-12, 534b4da
   * - pixel and AXI4-Lite port budgets
     - 375 and 1,030 ps each way
     - met
     - signoff-12, 534b4da
   * - throughput
     - 64 cycles per block
     - 64
     - signoff-12, 534b4da
   * - power, workload at TT
     - at most 34.0 mW
     - 32.26 mW (release 1.2 40.68)
     - signoff-12, 534b4da
   * - power outside the macros
     - at most 17.5 mW
     - 16.21 mW (release 1.2 18.59)
     - signoff-12, 534b4da
   * - SLVT share
     - at most 25% of cells
     - 1.66%
     - signoff-12, 534b4da
   * - outline
     - die 234.36 x 117.18 um
     - 27,462.3 um2 (goal met), 53.3% utilization
     - signoff-12, 534b4da
   * - drop-in
     - release 1.3's outline, pins, layers and order
     - 955 pins and the outline equal
     - signoff-12, 534b4da
   * - placed cells
     - at most 85,000 (planned about 42,500)
     - 42,869 with 798 spare cells
     - signoff-12, 534b4da
   * - spare cells
     - islands about 20 um apart
     - 57 islands of 14; every cell within 13.7 um of one
     - signoff-12, 534b4da
   * - SRAM clock lead
     - hold at every macro input, no hold buffer on a macro pin
     - leads 53 to 76 ps at SS; hold +17.7 ps or more at FF; no hold buffer
     - macro-clock-01, 534b4da
   * - clock gates
     - gating check at every gate
     - 176 gates, setup +142.5 ps or more at SS, hold +63.4 ps or more at FF
     - clock-gates-01, 9e85cfb
   * - static IR drop, macros at 2.5 mW
     - 2% per rail
     - 0.32% VDD, 0.37% VSS
     - signoff-12, 534b4da
   * - DRC, LVS, antennas
     - clean
     - clean; ASAP7 has no antenna rules
     - signoff-12, 534b4da
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.7% branches
     - signoff-12, 534b4da
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 18 of 20; seed 2: 29 of 30, 20 of 20
     - signoff-12, power-02
   * - macro gate faults
     - the bench fails each
     - 12 of 12
     - signoff-12, 534b4da


The power saved, from power-01 and power-02: the macro clock gates save
6.03 mW, all of it in the fakeram Liberty's charge for idle clock edges, and
the logic's changes 2.21 mW outside the macros. Without the idle-edge energy,
which a compiler SRAM would mostly not draw, revision 2 before the power work
would read 34.46 mW instead of 40.50, and revision 2 the same 32.26 mW, since
its macro clocks run only at accesses (doc/release-2.0.rst).

Revision 2, 1.25 GHz (``tnr_1250_r2``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk period, SS 0.63 V 100 C with 5% OCV
     - 800 ps
     - setup slack +33.5 ps (release 1.3's grade +13.5)
     - signoff-14, 090b9d0
   * - hold, FF
     - 0 ps
     - +13.2 ps (release 1.3's grade +13.3)
     - signoff-14, 090b9d0
   * - cfg_clk
     - 1,600 ps, core_clk / 2
     - met in both modes
     - signoff-14, 090b9d0
   * - scan shift, 16 chains at 100 MHz
     - met
     - setup +84.2 ps at SS; shift simulation through all chains passes
     - signoff-14, 090b9d0
   * - pixel and AXI4-Lite port budgets
     - 375 and 1,030 ps each way
     - met
     - signoff-14, 090b9d0
   * - throughput
     - 64 cycles per block
     - 64
     - signoff-14, 090b9d0
   * - power, workload at TT
     - at most 40.0 mW
     - 38.14 mW (release 1.3's grade 48.15)
     - signoff-14, 090b9d0
   * - power outside the macros
     - at most 20.5 mW
     - 19.12 mW (release 1.3's grade 22.03)
     - signoff-14, power-03
   * - SLVT share
     - at most 25% of cells
     - 5.73%
     - signoff-14, 090b9d0
   * - outline
     - die 234.36 x 117.18 um
     - 27,462.3 um2 (goal met), 53.4% utilization
     - signoff-14, 090b9d0
   * - drop-in
     - release 1.3's grade's outline, pins, layers and order
     - 955 pins and the outline equal
     - signoff-14, 090b9d0
   * - placed cells
     - at most 85,000
     - 42,981 with 798 spare cells
     - signoff-14, 090b9d0
   * - spare cells
     - islands about 20 um apart
     - 57 islands of 14; every cell within 13.8 um of one
     - signoff-14, 090b9d0
   * - SRAM clock lead
     - hold at every macro input, no hold buffer on a macro pin
     - leads 72 to 77 ps at SS; hold +20.7 ps or more at FF; no hold buffer
     - grade-gates-01, b1200d7
   * - clock gates
     - gating check at every gate
     - 206 gates, setup +68.1 ps or more at SS, hold +59.7 ps or more at FF
     - grade-gates-01, b1200d7
   * - static IR drop, macros at 3.0 mW
     - 2% per rail
     - 0.38% VDD, 0.44% VSS
     - signoff-14, 090b9d0
   * - DRC, LVS, antennas
     - clean
     - clean; ASAP7 has no antenna rules
     - signoff-14, 090b9d0
   * - coverage
     - 90% lines and branches
     - open, ``tool:`` row: the coverage build fails the reset run at 800 ps; stand-in passes
     - signoff-14, 090b9d0
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 18 of 20
     - signoff-14, 090b9d0
   * - macro gate faults
     - the bench fails each
     - 12 of 12
     - signoff-14, 090b9d0


Against release 1.3's grade, the macro clock gates save 7.10 mW, all of it
the fakeram Liberty's charge for idle clock edges, and the logic 2.91 mW
outside the macros. Without the idle-edge energy release 1.3's grade would
read 41.05 mW and revision 2 the same 38.14 mW (doc/release-2.1.rst).

Known weaknesses
================

This list stood in the README until it was shortened after this release. It
covers all three levels of revision 2.

* ``tnr_r2s`` has no open sign-off item. Its setup is 2.2 ps below ``tnr_r2``'s
  on the same ``u_select`` to ``u_sad`` paths, and its clock tree holds 123 more
  buffers (0.10 mW); neither was traced to a single cause
  (runs/signoff-16.rst). Its static drop, 0.40% a rail, is computed with an
  ideal supply on each of the 19 M9 straps a rail, so the new top must feed
  them all. Its pins move, so its top takes the new abstract and pin table.
* The derivative's macro clock lead of 65 ps was set after its first layout
  put four hold buffers on ``u_win_odd``'s pins at 60 ps; that first layout
  had 10.5 ps more setup (runs/outline-01.rst).
* ``tnr_r2`` has no open sign-off item. ``tnr_1250_r2`` is SIGNOFF OPEN on its
  coverage ``tool:`` row alone, and its ``--release`` run fails on it, since a
  release run excuses no pending row (runs/signoff-15). Sign-off's
  line-coverage build misses the falling core_clk edges where the bench
  asserts and releases the core reset at 800 ps (``make GRADE=1250
  coverage-probe``, runs/signoff-14.rst). The stand-in passes, but the
  coverage percentages at 800 ps are not judged. Release 1.3's grade and its
  ECO stay SIGNOFF OPEN on the same kind of row, as recorded for that
  release.
* The grade's power goals hold with 1.86 mW (total) and 1.38 mW (outside the
  macros) to spare. Its worst pixel inputs have +13.3 ps of hold at FF,
  at the hold repair's margin, where release 1.3's grade had +20.7 ps
  (runs/signoff-14.rst). ``make GRADE=1250 macro-pins`` bounds the lag of the
  pixel inputs' port registers behind the registers' mean at 7.7 ps (release
  1.3's grade's 2.7 ps plus 5 ps, a margin we chose); it is 2.1 ps.
* In the grade ``u_win_odd``'s gate hangs from the clock root through three
  balance buffers and the other three gates share one level-1 net
  (runs/grade-gates-01.rst). Why revision 2's worst ``u_select`` to ``u_sad``
  path shares more of the tree than release 1.3's grade was not traced.
* The macro gates' saving rests on the fakeram Liberty, which charges an
  idle clock edge as much as an access. On a compiler SRAM most of the
  6.03 mW would not be there to save; the logic's 2.21 mW would.
* The SRAM clock lead is set by the tree step on the placement estimate.
  ``u_cur`` got one balance buffer and ended with 53 ps of lead at SS against
  the 60 ps aim, and the feed buffers of all four gates hang on one level-1
  tree net with wires of 40 to 100 um (runs/macro-clock-01.rst).
* Mutants: survivors 98 and 107 at the default seed, in both products, and
  survivor 25 at seed 2 (``ref_beat_index`` bit 4 inverted in ``ref_open``,
  on release 1.3's RTL too) are proven equivalent by ``make mutant-proofs``,
  but sign-off counts them. Mutant 25 moves the reference port's bank count
  from beat 0 of a block to beat 16, and the count is read only at beat 0, so
  no bench can catch it. Its proof came after this release, at commit 2880cbe
  (runs/mutants-02.rst). An enable held
  high on a stage-1 half or on the output packer's inputs would most likely
  stay undecided in sign-off's proof and count as a survivor; none was drawn
  at either seed (runs/power-02.rst).
* Sign-off's mutants group once failed to start a bench under heavy load
  (``Text file busy`` on the bench's script), a race in the sign-off command
  (runs/signoff-11.rst).
* Hold at FF is +11.4 ps in ``tnr_r2``, on scan-in paths inside ``u_select``;
  the worst setup path is ``u_select`` into the ``u_sad`` row sums in both
  products.
* The design is smaller than first estimated: 33,422 cells after synthesis
  and 42,869 placed at ``SAD_N`` = 4 (runs/synth-sad-n.rst). No logic was
  added.
* The hand-off views' own extraction reads setup a few ps lower and hold a
  few ps higher than sign-off's parasitics (the integration notes).
* The static drop is computed with every M9 strap as an ideal source, so the
  top's share of the 2% must cover how it reaches those straps. There is no
  metal fill.
* The four-state reset check's runs from a random start put the whole block
  in two states, so only its run from an unknown start tests for unknown
  outputs.
* An event at A3 of a core reset is lost, and one at the edge before it counts
  only when A3 is a rising edge of cfg_clk (doc/interface.rst, section Resets).
* The SRAM macros have a typical timing view only and no layout of their own,
  so their paths, the power and the IR drop are estimates, and the top's GDS
  merge must bring the memory layout.
* The ECO scripts stay on main for revision 2's own metal ECOs, but their
  make include for ECO 1 stays at c007690, so a revision 2 ECO will need one
  of its own.
