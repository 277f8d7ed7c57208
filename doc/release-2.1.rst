==========================
Daffodil-TNR release 2.1
==========================

Release 2.1 is commit 2f46de8. It gives the 1.25 GHz product revision 2,
level ``tnr_1250_r2``:
the RTL of release 2.0's ``tnr_r2``, register map revision 2 with the power
changes, closed at 800 ps in the same outline and pins, so that the top takes
it as a drop-in for release 1.3's 1.25 GHz block (``tnr_1250_eco1``). Main
now builds both products from one RTL, ``tnr_r2`` with ``make signoff`` and
``tnr_1250_r2`` with ``make GRADE=1250 signoff``. ``tnr_r2`` is unchanged
from release 2.0 and is signed off. ``tnr_1250_r2`` is not signed off: it is
SIGNOFF OPEN on one ``tool:`` row, the coverage build's reset run at 800 ps,
and its ``--release`` run fails on that row. Release 1.3 (commit c007690) is
history for both products and rebuilds by the README's recipe.

What changed
============

The grade's level. ``GRADE=1250`` selects the grade's build folder, design
description (``design_1250.json``, clocks of 800 and 1,600 ps, so the bench,
coverage and power workload run at 800 ps), flow settings
(``flow/config_1250.mk``: clock gates of more than 192 registers split by
place, an ECO hold margin of 14 ps), sign-off configuration and views
``tnr_1250_r2.*``. An empty ``GRADE`` builds ``tnr_r2`` with every stamp
unchanged, and no RTL or layout script changed, so the grade closed by
implementation alone.

Frozen levels. Both levels are frozen with tape-out records,
``eco/tnr_r2.digest`` and ``eco/tnr_1250_r2.digest``, and ``make signoff``
checks the rebuilt final DEF against the record.

Checks. The IR drop comparison and ``make power-breakdown`` take each SRAM's
power from the level's limits (3.0 mW at 800 ps), and the breakdown stops
unless its totals equal sign-off's. ``make macro-pins`` bounds the lag of
the pixel inputs' port registers behind the registers' mean at FF, ``make
clock-gates`` gives every gate's gating check, and the drop-in check of the
grade compares its abstract with release 1.3's grade's. The grade's stand-in
for the coverage row, the same reset run at 800 ps in the four-state
simulator, and the coverage probe are back. ``make ci`` adds the grade's flow
through placement with its checks.

Power
=====

On the locked bench's whole workload run at TT, with 3.0 mW for each SRAM
as the grade's limits give it (estimates):

=============================================  ==================  ============  =======
Figure                                         Release 1.3 grade   Revision 2    Saved
=============================================  ==================  ============  =======
whole block (``power_mw``)                     48.15 mW            38.14 mW      10.01 mW
in the macros (``macro_power_mw``)             26.12 mW            19.02 mW      7.10 mW
outside the macros                             22.03 mW            19.12 mW      2.91 mW
whole block without idle macro clock edges     41.05 mW            38.14 mW      2.91 mW
=============================================  ==================  ============  =======

Release 1.3's grade was measured from its recipe rebuild before the grade's
first layout (runs/power-03). The macro gates' 7.10 mW is the fakeram
Liberty's charge for idle clock edges: each macro clock now runs in 45.4 to
51.1% of the cycles, as often as its chip enable is high. A compiler SRAM
draws only part of that energy at an idle edge, so in silicon the gates save
less; the last row gives both layouts without any idle-edge energy, where
revision 2 saves the logic's 2.91 mW alone. Outside the macros the flops
save 1.78 mW (``u_select`` 0.99 mW, the output packer 0.44 mW), the clock
buffers 0.43 mW and the hold buffers 0.11 mW.

Signed off and open
===================

=================================  ===================  ==================  ===================
Figure                             Limit                Release 1.3 grade   Revision 2
=================================  ===================  ==================  ===================
setup at SS                        800 ps               +13.5 ps            +33.5 ps
hold at FF                         0                    +13.3 ps            +13.2 ps
power, workload at TT              at most 40.0 mW      48.15 mW            38.14 mW
power outside the macros           at most 20.5 mW      22.03 mW            19.12 mW
placed cells                       at most 85,000       42,961              42,981
static IR drop                     2%                   0.58%               0.44%
mutants, all and control           26/30, 14/20                             30/30, 18/20
coverage                           90%                  open (tool row)     open (tool row)
=================================  ===================  ==================  ===================

``make GRADE=1250 signoff`` (signoff-14) passes 28 groups, both power goals
and the twelve macro gate faults among them. Coverage stays open on its
``tool:`` row: the coverage build misses the falling core_clk edge at
1238.4 ns, where the bench asserts the core reset, and again at its release,
so the bench's sampler reads a stale ``out_last`` on beat 11. The same build
passes at 801 and 941 ps with equal outputs, sign-off's bench group passes
all twelve runs at 800 ps, and the four-state run at 800 ps passes. Our own
checks pass: scan shift through all 16 chains, the four-state reset check,
clocks and port registers, cells and SLVT share, spare islands, reach and
spare flops, macro pins, clock gates and the drop-in check against release
1.3's grade's abstract.

Setup gained 20 ps against release 1.3's grade: its limit, ``u_chroma``'s
correction paths, is now at +37.9 ps, and the ``u_select`` to ``u_sad`` row
sums lead at +33.5 ps with the same data delay and more shared clock tree.
Hold is at the routed repair's margin in both. The worst pixel input lost
6.9 ps of hold, to +13.3 ps, because it has no hold buffer that overshoots
the margin as release 1.3's had; its capture clock moved 0.6 ps. The views
were read back and timed at 800 ps with their own parasitics: setup
+27.9 ps, hold +14.0 ps (the integration notes, section Revision 2 of the
1.25 GHz product).

From clean checkouts of b9b51a4 with the locked limits beside them
(signoff-15): ``make signoff`` rebuilt ``tnr_r2`` with SIGNOFF PASS, every
record check passed and the final DEF equal to its tape-out record, so the
grade's work left it as taped out. ``make GRADE=1250 signoff
SIGNOFF_ARGS=--release`` failed on the coverage row alone, with every record
check passed and the final DEF equal to ``eco/tnr_1250_r2.digest``. On a
clean checkout of 2f46de8 ``tnr_r2`` passed again with its record matched,
and ``.ci/run`` passed in 10 minutes.

Open items:

* ``tnr_1250_r2`` is SIGNOFF OPEN on its coverage ``tool:`` row, and the
  coverage percentages at 800 ps are not judged.
* The macro gates' saving rests on the fakeram Liberty's idle-edge charge.
* The SRAMs have typical views only and no layout, so their paths, the power
  and the IR drop are estimates.
* Survivors 98 and 107 are proven equivalent but counted by sign-off.
* Release 1.3's grade levels stay SIGNOFF OPEN on their coverage ``tool:``
  rows.
