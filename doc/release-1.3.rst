==========================
Daffodil-TNR release 1.3
==========================

Release 1.3 puts ECO 1 on the 1.25 GHz grade's frozen base, in metal only,
so that both products read register map revision 2 (ID 0x544E5202 and the
sticky STATUS bit ``OUT_STALL``) and run the same software. The patches, the bench and its lock are ECO 1's, and both bases
and their RTL and scripts stay as release 1.2 froze them. It is commit
c007690 (its tag ``v1.3`` did not reach the repository), and its
clean-checkout run is signoff-11. Release 1.2 (commit 2581b68) holds the
two bases and ECO 1 on the 1.0625 GHz base, and its figures stay in its own
release note.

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

Figures by level
================

These tables stood in the README until it was shortened after release 2.2. Each figure names the
run and commit that made it, and the levels' verdicts were:

* ``tnr``, the 1.0625 GHz base: **SIGNOFF PASS** (signoff-08, signoff-11,
  records-02).
* ``tnr_eco1``, ECO 1 on it: **SIGNOFF PASS** (signoff-10, signoff-11,
  records-02).
* ``tnr_1250``, the 1.25 GHz base, and ``tnr_1250_eco1``, ECO 1 on it:
  **SIGNOFF OPEN** on one ``tool:`` row each, the coverage build's reset run at
  800 ps; their ``--release`` runs fail on that row alone (signoff-11,
  records-02).

Base, 1.0625 GHz
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk period, SS 0.63 V 100 C with 5% OCV
     - 941 ps
     - setup slack +51.4 ps
     - signoff-08, 63548bb
   * - hold, FF
     - 0 ps
     - +10.4 ps
     - signoff-08, 63548bb
   * - cfg_clk
     - 1,882 ps, core_clk / 2
     - met in both modes
     - signoff-08, 63548bb
   * - scan shift, 16 chains at 100 MHz
     - met
     - setup +298.3 ps at SS; shift simulation through all chains passes
     - signoff-08, 63548bb
   * - pixel and AXI4-Lite port budgets
     - 375 and 1,030 ps each way
     - met (timing check ``slack``)
     - signoff-08, 63548bb
   * - throughput
     - 64 cycles per block
     - 64
     - signoff-08, 63548bb
   * - SLVT share
     - at most 25% of cells
     - 1.77%
     - signoff-08, 63548bb
   * - outline
     - die 234.36 x 117.18 um, fixed at RTL freeze
     - 27,462.3 um2 (goal met), 53.4% utilization
     - signoff-08, 63548bb
   * - placed cells
     - about 42,500 (planned; first estimate 47,000)
     - 42,873 with 798 spare cells
     - signoff-08, 63548bb
   * - spare cells
     - islands about 20 um apart, about 1.5% of cells
     - 57 islands of 14, 1.86%; every cell within 13.7 um of one
     - spares-01, 63548bb
   * - static IR drop, macros at 2.5 mW
     - 2% per rail
     - 0.45% VDD, 0.49% VSS
     - signoff-08, 63548bb
   * - power, workload at TT
     - none
     - 40.7 mW (estimate)
     - signoff-08, 63548bb
   * - DRC, LVS, antennas
     - clean
     - clean; ASAP7 has no antenna rules
     - signoff-08, 63548bb
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.2% branches
     - signoff-08, 63548bb
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 17 of 20; the 3 survivors proved equivalent
     - signoff-08, 63548bb; mutants-01


Base, 1.25 GHz grade
--------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk period, SS 0.63 V 100 C with 5% OCV
     - 800 ps
     - setup slack +13.5 ps
     - signoff-08, 22cca31
   * - hold, FF
     - 0 ps
     - +13.3 ps
     - signoff-08, 22cca31
   * - cfg_clk
     - 1,600 ps, core_clk / 2
     - met in both modes
     - signoff-08, 22cca31
   * - scan shift, 16 chains at 100 MHz
     - met
     - setup +207.0 ps at SS; shift simulation through all chains passes
     - signoff-08, 22cca31
   * - pixel and AXI port budgets
     - 375 and 1,030 ps each way
     - met
     - signoff-08, 22cca31
   * - throughput
     - 64 cycles per block
     - 64
     - signoff-08, 22cca31
   * - SLVT share
     - at most 25% of cells
     - 6.01%
     - signoff-08, 22cca31
   * - outline
     - the base's die
     - 27,462.3 um2 (goal met), 53.4% utilization
     - signoff-08, 22cca31
   * - placed cells
     - about 42,500
     - 42,961 with 798 spare cells
     - signoff-08, 22cca31
   * - static IR drop, macros at 3.0 mW
     - 2% per rail
     - 0.53% VDD, 0.58% VSS
     - signoff-08, 22cca31
   * - power, workload at TT
     - none
     - 48.1 mW (estimate)
     - signoff-08, 22cca31
   * - DRC, LVS, antennas
     - clean
     - clean
     - signoff-08, 22cca31
   * - coverage
     - 90% lines and branches
     - open: the coverage build fails one run at 800 ps (tool row); 99.8% and 99.2% at 941 ps on the same RTL
     - signoff-08, 22cca31
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 17 of 20
     - signoff-08, 22cca31


ECO 1 on the 1.0625 GHz base
----------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - function
     - register map revision 2
     - bench passes on the patched RTL, and 7 of its 12 runs fail on the base's RTL
     - eco1-01, signoff-08
   * - metal only
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0; 13 spare cells rewired
     - signoff-08, 9ce2490+
   * - nets rerouted
     - the ECO's own
     - 30 of 30, on M2 to M5; M6 to M9 unchanged (frozen layers)
     - signoff-08, 9ce2490+
   * - frozen base
     - base layers, pins, pin order, outline, ports, clock tree
     - frozen 13 of 13
     - signoff-08, 9ce2490+
   * - core_clk period, SS
     - 941 ps
     - setup slack +51.4 ps (base +51.4)
     - signoff-08, 9ce2490+
   * - hold, FF
     - 0 ps
     - +9.9 ps (base +10.4)
     - signoff-08, 9ce2490+
   * - paths through the ECO's cells
     - met
     - setup +1,217 ps at SS, hold +25.8 ps at FF
     - eco1-01, 9ce2490+
   * - power, workload at TT
     - none
     - 40.7 mW, as the base (estimate)
     - signoff-08, 9ce2490+
   * - DRC, LVS
     - clean
     - clean
     - signoff-08, 9ce2490+
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.2% branches
     - signoff-08, 9ce2490+
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 17 of 20
     - signoff-08, 9ce2490+


Commit ``9ce2490+`` is that commit with the bench and model patches that
c6a273a committed unchanged (runs/signoff-08.rst). Rebuilt with release
1.3's shared ECO scripts at commit c808ca5, every figure of this table came
out equal (signoff-10).

ECO 1 on the 1.25 GHz base
--------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - function
     - register map revision 2
     - bench passes on the patched RTL at 800 ps, and 7 of its 12 runs fail on the base's RTL
     - eco1-1250-01, c808ca5
   * - metal only
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0; 13 spare cells rewired
     - signoff-10, c808ca5
   * - nets rerouted
     - the ECO's own
     - 29 of 29, on M2 to M5; M6 to M9 unchanged (frozen layers)
     - signoff-10, c808ca5
   * - frozen base
     - base layers, pins, pin order, outline, ports, clock tree
     - frozen 13 of 13
     - signoff-10, c808ca5
   * - repair step
     - only the ECO's paths below zero
     - none below zero, nothing changed
     - eco1-1250-01, c808ca5
   * - core_clk period, SS
     - 800 ps
     - setup slack +13.5 ps (base +13.5)
     - signoff-10, c808ca5
   * - hold, FF
     - 0 ps
     - +13.3 ps (base +13.3)
     - signoff-10, c808ca5
   * - paths through the ECO's cells
     - met
     - setup +909.9 ps at SS, hold +36.7 ps at FF
     - eco1-1250-01, c808ca5
   * - static IR drop, macros at 3.0 mW
     - 2% per rail
     - 0.58%, as the base
     - signoff-10, c808ca5
   * - power, workload at TT
     - none
     - 48.15 mW, as the base (estimate)
     - signoff-10, c808ca5
   * - DRC, LVS
     - clean
     - clean
     - signoff-10, c808ca5
   * - coverage
     - 90% lines and branches
     - open: the coverage build fails the reset run at 800 ps as the grade's does (tool row); stand-in passes
     - signoff-10, c808ca5
   * - mutants
     - 26 of 30, 14 of 20 control
     - 30 of 30, 17 of 20
     - signoff-10, c808ca5

Rebuilding release 1.3
======================

Main's lock now holds revision 2's bench and limits, so a release 1.3 level
rebuilds from a clean checkout of c007690 with release 1.3's locked files
(the lock as it stood at that release) beside it as its lock:

.. code-block:: sh

   mkdir rel13 && cd rel13
   git clone <this repository> tnr && git -C tnr checkout c007690
   mkdir shared && cp -r <release 1.3's locked files> shared/lock
   cd tnr && rsync -rl --exclude pending ../shared/lock/ .
   make signoff SIGNOFF_ARGS=--release                  # tnr
   make ECO=1 signoff SIGNOFF_ARGS=--release            # tnr_eco1
   make GRADE=1250 signoff SIGNOFF_ARGS=--release       # tnr_1250
   make GRADE=1250 ECO=1 signoff SIGNOFF_ARGS=--release # tnr_1250_eco1

The recipe was run once for the four levels (runs/records-02.rst): the
verdicts were those above, every record check passed, and each final DEF
matched its record in ``eco/``. Releases 1.0 (06c3c9e), 1.1 (51c9049) and
1.2 (2581b68) rebuild from their own commits in the same way; their tables
are in their release notes.
