==========================
Daffodil-TNR release 1.1
==========================

Release 1.1 adds a 1.25 GHz speed grade of ``tnr`` beside release 1.0: the
same RTL, outline, pins, SRAMs, modes, scan chains and port budgets, closed
with core_clk at 800 ps and cfg_clk at 1,600 ps. It is commit 51c9049,
tagged ``v1.1``, and its clean-checkout run is signoff-07. Both
grades build from one tree. ``make`` with no variable builds release 1.0 as
before, and ``GRADE=1250`` builds the grade in a folder of its own.

What changed
============

* ``GRADE=1250`` selects the grade's build folder, design description
  (``design_1250.json``, clocks of 0.800 and 1.600 ns, so the bench, the gate
  simulation and the power workload run at 800 ps), flow settings
  (``flow/config_1250.mk``), sign-off configuration
  (``signoff/tnr_1250.toml``) and view names (``tnr_1250.*``).
* Both SDCs take the periods and the reset bound of one core_clk cycle from
  the environment or from sign-off's mode variables, with 1.0's values as
  defaults. The 1.0 netlist from the new constraints is unchanged byte for
  byte.
* The grade re-synthesizes at 800 ps, splits every clock gate of more than
  192 registers into copies placed among their registers before the tree is
  built, drives each SRAM clock pin with a BUFx8, and gives the routed hold
  repair 14 ps of margin. Release 1.0 keeps all of its settings.
* No RTL changed, and no pipeline stage was needed.
* New reports: ``make clock-gates``, ``make port-paths``, launch and capture
  arrivals in ``make paths``, and the SLVT share by unit in the cell measure.
* ``make grade-bench`` runs the bench's core reset run at the design
  description's period in the four-state simulator. It stands in for the one
  coverage run that sign-off's build cannot run at 800 ps (below).
* The bench under ``tb/`` is locked and unchanged, and the lock now holds the
  grade's limits, ``signoff/tnr_1250.limits.toml``.

What is signed off
==================

Release 1.0: ``make signoff`` with no variable rebuilds its layout from this
tree and gives SIGNOFF PASS, with its record check passing against the
figures committed for release 1.0, each of them reproduced exactly
(signoff-06). ``signoff run signoff/tnr.toml --release`` passes with nothing
open (signoff-07).

The 1.25 GHz grade: ``make GRADE=1250 signoff`` gives SIGNOFF OPEN. Every
check passes, lock and goals included, except one run of the coverage group,
which is listed as a tool row. The project's own checks pass: scan shift
through all 16 chains, the four-state reset check on the final netlist, the
clock and cell measures, and the bench's core reset run at 800 ps in the
four-state simulator. ``signoff run signoff/tnr_1250.toml --release`` fails
on that row alone, since a release run takes no open item (signoff-07).

========================================  ====================  ====================
Target                                    Release 1.0           1.25 GHz grade
                                          (signoff-04)          (signoff-06)
========================================  ====================  ====================
core_clk period                           941 ps                800 ps
setup at SS, func                         +44.4 ps              +38.1 ps
hold at FF                                +11.0 ps              +9.2 ps
shift setup at SS                         +289.7 ps             +199.9 ps
throughput                                64 cycles per block   64 cycles per block
placed cells                              41,809                41,413
utilization                               53.0%                 52.8%
SLVT share                                1.61%                 5.28%
static drop at TT, VDD and VSS            0.44%, 0.49%          0.53%, 0.58%
workload power at TT                      40.0 mW, 0.59 mW      47.6 mW, 0.60 mW
                                          of leakage            of leakage
coverage, lines and branches              99.8%, 99.2%          open (tool row)
mutants, all and control                  30 of 30, 17 of 20    30 of 30, 17 of 20
views read back, setup SS / hold FF       +37.0 / +12.0 ps      +32.4 / +11.0 ps
========================================  ====================  ====================

Views
=====

``make GRADE=1250 views`` builds the grade's filled GDS, LEF abstract,
Liberty views at SS and FF, final netlist, SPEF at SS and FF, the SDC of both
modes at each corner and the scan order of every chain, each file named
``tnr_1250``, and ``make GRADE=1250 views-readback`` reads them back as the
top does. They time at 800 ps with their own parasitics with setup +32.4 ps
and hold +11.0 ps, so the hand-off carries their own SPEF. *Daffodil-TNR
integration notes*, section Speed grade 1.25 GHz, give the grade's insertion,
the skew allowed between the clock pins, the pin figures, the power and the
share of the drop left to the top.

Open items and known weaknesses
===============================

* Sign-off's line-coverage build of the bench fails ``test=reset_core`` at
  800 ps. With equal clock halves the bench asserts the reset exactly on a
  falling clock edge, and that build runs no process waiting on the edge, so
  the bench's sampler keeps a stale ``out_last``. The item is a tool row in
  ``signoff/pending``, the grade's verdict is SIGNOFF OPEN and its release
  run fails on it, and line and branch coverage at 800 ps is not reported
  (signoff-06, section Coverage at 800 ps).
* The grade's hold at FF is +9.2 ps, 1.8 ps under 1.0's, on the ``cur_data``
  inputs. The window allowed between the two clock pins is 15 ps later and
  14 ps earlier, narrower than 1.0's.
* Both grades are limited by the ``u_sad`` row sums fed from ``u_select``,
  whose clock gates hang on different branches near the root of the tree.
  No skew was added on purpose.
* The gate split was chosen at global route between limits of 128 and 192,
  which differ by less than the 8 ps that separate one draw from another.
* Three control mutants stay survivors in sign-off's own count in both
  grades. Our formal runs prove each equivalent to the RTL (run mutants-01).
* The SRAMs have a typical timing view only and no layout, so the figures on
  their paths, the power and the static drop are estimates.
* The static drop treats every M9 strap as an ideal source. No top grid has
  been joined to the block yet.
* The SRAM clock pins see 36.6 to 38.0 ps of slew at SS with sign-off's
  parasitics in both grades. The 64.6 ps that release 1.0 gave for one of
  them was in fact the input of the buffer beside that pin, fed over about
  100 um from the tree. That input reads 61.6 ps at SS in the grade (64.8 ps
  in 1.0), over the flow's 60 ps aim for clock nets.
* Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is not a signed-off
  mode in either grade.
