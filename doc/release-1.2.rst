==========================
Daffodil-TNR release 1.2
==========================

Release 1.2 is the tape-out database of ``tnr``: the design of releases 1.0
and 1.1 with spare cells in both speed grades, and ECO 1, the first change
after the base masks, made in metal only on the 1.0625 GHz base. It is
commit 2581b68, tagged ``v1.2``, and its clean-checkout run is signoff-09.
The base is frozen at commit 63548bb, whose
final DEF the tape-out record ``eco/base.digest`` holds. Releases 1.0 and 1.1
rebuild from their own commits, 06c3c9e (``v1.0``) and 51c9049 (``v1.1``),
and their figures stay in their own release notes.

What changed
============

Spare cells. One flow step after global placement and before the scan chains
are stitched puts 57 islands of fourteen LVT cells on a grid of at most 20 um
over the row areas, clear of the SRAMs and the pin bands: two each of NAND2,
NOR2 and inverter, a buffer, an AOI21, an OAI21, an XOR2, a tie-high, a
tie-low and two scan flops. That is 798 cells, 1.86% of the placed cells,
and every cell has an island within 13.7 um. The combinational spares are
tied low with open outputs, and the flops are sinks of the tree and stages of
the chains, one of them on cfg_clk in the 17 islands near the register file
(*Daffodil-TNR specification*, section Spare cells; run spares-01).

SRAM clock buffers. Each SRAM clock pin is driven by a BUFx12 placed towards
its tree net's driver until its input stays within the flow's 60 ps aim for
clock nets: the input beside ``u_win_odd`` went from 64.8 to 42.7 ps at SS.

ECO 1. Register map revision 2 (*Daffodil-TNR interface*, section Register
map): ID reads 0x544E5202, and STATUS bit 5, ``OUT_STALL``, is set when
CNT_OUT_STALL takes a stall count, cleared by a 1 under byte strobe 0, kept
over a core reset and cleared by the cfg reset. ``eco/`` holds the RTL, model
and bench patches, which ``make ECO=1`` applies to a copy. The ECO's stage
starts from the base's final DEF after checking it against the tape-out
record, maps the change onto 12 spare gates and one spare flop, and routes
only its 30 nets on M2 to M5 with every other net held (run eco1-01).

Signed off
==========

================================  ===========  ================================
Level                             Commit       Verdict (run)
================================  ===========  ================================
base, 1.0625 GHz (``tnr``)        63548bb      SIGNOFF PASS, 28 (signoff-08)
base, 1.25 GHz (``tnr_1250``)     22cca31      SIGNOFF OPEN on its tool row
                                               (signoff-08)
ECO 1 (``tnr_eco1``)              9ce2490+     SIGNOFF PASS, 29, frozen and
                                               the ECO's goals (signoff-08)
================================  ===========  ================================

========================================  ===============  ===============  ===============
Target                                    1.0625 GHz base  1.25 GHz base    ECO 1
========================================  ===============  ===============  ===============
setup slack at SS, func                   +51.4 ps         +13.5 ps         +51.4 ps
hold slack at FF                          +10.4 ps         +13.3 ps         +9.9 ps
setup slack at SS, shift                  +298.3 ps        +207.0 ps        +298.3 ps
placed cells                              42,873           42,961           42,873
utilization                               53.4%            53.4%            53.4%
SLVT share                                1.77%            6.01%            1.77%
power at TT (estimate)                    40.7 mW          48.1 mW          40.7 mW
static drop at TT, VDD / VSS              0.45 / 0.49%     0.53 / 0.58%     0.45 / 0.49%
coverage, lines / branches                99.8 / 99.2%     open (tool row)  99.8 / 99.2%
mutants, all / control                    30/30, 17/20     30/30, 17/20     30/30, 17/20
cells added, removed, moved, resized                                        0, 0, 0, 0
nets rerouted                                                               30
========================================  ===============  ===============  ===============

On a clean checkout of 2581b68 with the locked limits beside it, the release
runs (``SIGNOFF_ARGS=--release``) of the base and of ECO 1 pass with nothing
open, and the grade's fails on its tool row alone. Their record checks pass,
every figure equal to signoff-08's, and the rebuilt base matches the
tape-out record (signoff-09).

Our own checks pass at every level: scan shift through all 16 chains of the
final netlist, the four-state reset check, the clock and cell measures and
the spare measure, and for ECO 1 its checks on bad inputs (a changed base is
refused, its bench fails 7 of 12 runs on the base's RTL, a patch with one
flipped gate is refused). ``make views``, with ``GRADE=1250`` or ``ECO=1``,
writes each level's hand-off views, and *Daffodil-TNR integration notes* give
their figures and, in section ECO 1, what the ECO changes for the top: pins
and LEF unchanged, new metal on M2 to M5 in the GDS, small Liberty
differences on the AXI read data, and the ID value for software.

Open items and known weaknesses
===============================

* The 1.25 GHz grade's coverage row stays open as a ``tool:`` row: sign-off's
  line-coverage build misses a falling clock edge at 800 ps in
  ``test=reset_core`` (signoff-06). Tried again with sign-off 1.6d, it fails
  the same way, so the grade's ``--release`` run fails on that row alone.
* The grade's setup margin is +13.5 ps, against +38.1 ps in 1.1. Any change
  to its placement cost about as much in trial layouts, and the base is frozen
  with it (spares-01).
* The spare cells are 1.86% of the placed cells, above the 1.5% first
  planned, for the 14 um reach.
* ECO 1's ``files.synth`` is the base's synthesis with the change: sign-off
  leaves the equivalence of the base's layout with the patched RTL's own
  synthesis undecided on logic that the change does not touch. Its rtl check
  compares the final layout with the patched RTL and passes (eco1-01).
* The ECO's bench checks that OUT_STALL and the stall counter step at the
  same edge, not that edge's absolute cycle.
* Three control mutants stay survivors in sign-off's own count. Our formal
  runs prove each equivalent to the RTL (run mutants-01).
* The SRAMs have a typical timing view only and no layout, so the figures on
  their paths, the power and the static drop are estimates. The static drop
  treats every M9 strap as an ideal source.
* Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is not a signed-off
  mode.
