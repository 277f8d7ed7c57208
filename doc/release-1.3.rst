==========================
Daffodil-TNR release 1.3
==========================

Release 1.3 puts ECO 1 on the 1.25 GHz grade's frozen base, in metal only,
so that both products read register map revision 2 and run the same
software. The patches, the bench and its lock are ECO 1's, and both bases
and their RTL and scripts stay as release 1.2 froze them. It is commit
c007690, tagged ``v1.3``, and its clean-checkout run is signoff-11. Release 1.2 (commit 2581b68, ``v1.2``) holds the two bases and ECO 1
on the 1.0625 GHz base, and its figures stay in its own release note.

What changed
============

Records. Before any ECO script changed, the grade's release 1.2 database got
a tape-out record of its own, ``eco/base_1250.digest``, taken from the
signed-off build folder and equal to a clean rebuild of 2a192bf. ECO 1's
final DEF got one too, ``eco/eco1.digest`` (run records-01).

One set of ECO scripts. ``make GRADE=1250 ECO=1`` runs the same scripts as
``make ECO=1``. The base's build folder, record, design description, flow
configuration, periods and names are parameters, and the patched copy of the
sources takes ``design_1250.json``. A period check fails when a level's
design description, limits, modes and build disagree, and is seen to refuse
the 941 ps description for the grade.

Logic step. A clock gate that the grade's tree step split counts as its
original where master, clock root and buffered enables agree, so the step on
the grade's base against its own synthesis finds no changed register. When
its greedy choice of base signals runs long, it tries the choice with one
signal exchanged. ECO 1's patch is unchanged byte for byte.

Repair step. The ECO stage now times the ECO's own paths with its own
extraction, setup at SS and hold at FF, and repairs only those below zero
with free spare buffers or inverter pairs of nearby islands. It changed
nothing on either ECO.

ECO 1 on the grade. 12 spare gates and one spare cfg_clk flop of four
islands next to the register file, 29 nets rerouted on M2 to M5, and no
cell added, removed, moved or resized (run eco1-1250-01).

Signed off
==========

========================================  ===========  =================================
Level                                     Commit       Verdict (run)
========================================  ===========  =================================
base, 1.0625 GHz (``tnr``)                63548bb      SIGNOFF PASS, 28 (signoff-08)
base, 1.25 GHz (``tnr_1250``)             22cca31      SIGNOFF OPEN on its tool row
                                                       (signoff-08)
ECO 1 (``tnr_eco1``)                      c808ca5      SIGNOFF PASS, 29, every figure
                                                       equal to release 1.2's (signoff-10)
ECO 1 on the grade (``tnr_1250_eco1``)    c808ca5      SIGNOFF OPEN on its tool row,
                                                       all else passing (signoff-10)
========================================  ===========  =================================

========================================  ===============  ===============
Target                                    ECO 1            ECO 1, grade
========================================  ===============  ===============
period                                    941 ps           800 ps
setup slack at SS, func                   +51.4 ps         +13.5 ps
hold slack at FF                          +9.9 ps          +13.3 ps
setup slack at SS, shift                  +298.3 ps        +207.0 ps
paths through the ECO's cells, SS / FF    +1,217 / +25.8   +909.9 / +36.7
power at TT (estimate)                    40.7 mW          48.1 mW
static drop at TT, worst rail             0.49%            0.58%
coverage, lines / branches                99.8 / 99.2%     open (tool row)
mutants, all / control                    30/30, 17/20     30/30, 17/20
cells added, removed, moved, resized      0, 0, 0, 0       0, 0, 0, 0
nets rerouted                             30               29
spare cells used                          13               13
========================================  ===============  ===============

Every figure of ECO 1 on the grade equals the grade's base, path by path for
the five worst setup and hold paths (eco1-1250-01). The bases' figures are
those of release 1.2.

Our own checks pass on both ECOs: scan shift through all 16 chains of the
final netlist, the four-state reset check, the clock, cell and spare
measures, the period check, the record check, the logic step on the base's
own synthesis (no changed register), and the checks on bad inputs (a changed
base refused, the patched bench failing 7 of 12 runs on the base's RTL, a
flipped gate refused, the other grade's design description refused, a gate
copy with a moved enable refused on the grade, and the repair acting on a
stricter hold case). ``make GRADE=1250 ECO=1 views`` writes the views
``tnr_1250_eco1.*``, read back as the top reads them and timed at 800 ps, and
*Daffodil-TNR integration notes*, section ECO 1, covers both products.

On a clean checkout of c007690 with the locked limits beside it, the release
runs (``SIGNOFF_ARGS=--release``) of the base and of ECO 1 pass with nothing
open, and those of the grade and of ECO 1 on the grade fail on their coverage
tool rows alone. Every record check passes, every rebuilt final DEF matches
its record, and our own checks pass at all four levels (signoff-11).

Open items and known weaknesses
===============================

* The grade and ECO 1 on it each stay open on a coverage ``tool:`` row:
  sign-off's line-coverage build misses a falling clock edge where the bench
  asserts a reset at the same instant, at 800 ps in ``test=reset_core``. The
  probe shows the same missed edge on the patched sources, and the design's
  outputs equal to the 941 ps run at every rising edge. Both levels'
  ``--release`` runs fail on these rows alone. The stand-in is the same run
  in the four-state simulator at 800 ps.
* The repair step has not acted on a real ECO. It acted on copies with
  stricter constraints, where its hold estimate, made before the new nets are
  routed, used more spares than needed. Its setup rules are untuned, and it
  times in OpenROAD rather than the router's own timer.
* The logic step matches a split clock gate by structure, not by proof, and
  on the grade its choice of base signals needed one exchange. Each patch is
  proved exactly by its self-check.
* The grade's setup margin is +13.5 ps, unchanged by the ECO, and hold at FF
  is +9.9 ps in ECO 1 on the 1.0625 GHz base.
* Each ECO's ``files.synth`` is its base's synthesis with the change, since
  sign-off leaves the layout's equivalence with the patched RTL's own
  synthesis undecided on unchanged logic. Sign-off's rtl check compares the
  final layout with the patched RTL and passes.
* The ECO's bench checks that OUT_STALL and the stall counter step at the
  same edge, not that edge's absolute cycle.
* Sign-off's mutants group once failed to start a bench under heavy load
  (``Text file busy``), a race in the sign-off command. CI on the same
  commit passed when run again (signoff-11).
* Three control mutants stay survivors in sign-off's own count. Our formal
  runs prove each equivalent to the RTL (run mutants-01).
* The SRAMs have a typical timing view only and no layout, so the figures on
  their paths, the power and the static drop are estimates. The static drop
  treats every M9 strap as an ideal source.
* Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is not a signed-off
  mode.
