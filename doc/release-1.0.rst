==========================
Daffodil-TNR release 1.0
==========================

Release 1.0 is the first hand-off of ``tnr`` to the SoC top, as a flat hard
block on ASAP7 with four 64x256 SRAMs at 1.0625 GHz (941 ps). It is commit
06c3c9e, tagged ``v1.0``. Its layout is the one signed off in run
signoff-04 (commit a7d5131). Later commits up to the release change only
documents, records and checks that read the layout, and the release's own
clean-checkout run, signoff-05, rebuilt the same layout.

Contents
========

* The RTL of ``tnr`` and its wrappers (``rtl/``), frozen with the outline
  234.36 x 117.18 um, and the reference model and testbench with its twelve
  runs (``model/``, ``tb/``).
* Constraints for the ``func`` and ``shift`` modes (``constraints/``).
* Synthesis, scan, floorplan, power grid, placement, clock tree, routing and
  ECO scripts (``flow/``, ``tools/``), and the sign-off configuration with the
  locked limits (``signoff/``).
* The specification, the interface, the integration notes and the review
  table (``doc/``), and the run records (``runs/``).

What is signed off
==================

``make signoff`` on a clean checkout with the locked limits beside it gives
SIGNOFF PASS, with lock and goals judged, and the project's own checks pass:
scan shift through all 16 chains, the four-state reset check on the final
netlist, and the clock and cell measurements. ``signoff run
signoff/tnr.toml --release`` passes with nothing open. Both are recorded in
signoff-05.

========================================  ==================================
Target                                    Release 1.0 (signoff-04)
========================================  ==================================
setup at SS, func, 941 ps                 +44.4 ps
hold at FF                                +11.0 ps
shift setup at SS                         +289.7 ps
throughput                                64 cycles per block
placed cells                              41,809 (planned about 42,500)
utilization                               53.0%
SLVT share                                1.61%
static drop, VDD and VSS                  0.44%, 0.49% (limit 2%)
workload power at TT                      40.0 mW, 0.59 mW of leakage
coverage, lines and branches              99.8%, 99.2%
mutants, all and control                  30 of 30, 17 of 20
========================================  ==================================

Views
=====

``make views`` builds, from a clean checkout, the filled GDS, the LEF
abstract, Liberty views at SS and FF, the final netlist, SPEF at SS and FF,
the SDC of both modes at each corner and the scan order of every chain.
``make views-readback`` reads them back as the top would. None of them is
committed. *Daffodil-TNR integration notes* give the figures that the top
needs.

Open items and known weaknesses
===============================

* Three control mutants stay survivors in sign-off's own count (17 of 20).
  Our formal runs prove each equivalent to the RTL (run mutants-01).
* The SRAMs have a typical timing view only and no layout, so the figures
  on their paths, the power and the static drop are estimates, and the top's
  GDS merge must bring the memory layout.
* The static drop treats every M9 strap as an ideal source. No top grid has
  been joined to the block yet.
* The hand-off views' extraction reads setup about 7 ps lower and hold up to
  1 ps higher than sign-off's parasitics.
* One macro clock pin reaches 64.6 ps of slew at SS on the routed layout,
  against the flow's aim of 60 ps; sign-off's clock slew figure is 35 ps.
* The clock is bound by the SAD row sums and the blend product, with 44 ps to
  spare. Capture clocks behind other clock gates arrive up to 35 ps early on
  those paths.
* The reset_cross run checks each crossing once it has settled, not the
  register values during it.
* Capture with ``scan_en`` at 0 and ``scan_mode`` at 1 is not a signed-off
  mode.
