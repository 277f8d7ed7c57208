signoff-02: clean-checkout run at RTL freeze
============================================

We cloned commit fa14c96 into an empty folder and ran ``make signoff
THREADS=8``. It rebuilt everything from synthesis to the routed GDS and the
hand-off views, ran the sign-off command and then our own checks on the final
layout. It took 17 minutes. The clone had no locked limits folder beside it,
so the lock check printed N/A there; in the project's own checkout it passes.
The SRAMs have a typical view only, so figures on their paths, the power and
the IR drop are estimates.

Sign-off::

   PASS  slack        36 of 36 items passed, 130 s
   PASS  bench        16 of 16 items passed, 485 s
   PASS  clocks       16 of 16 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 739 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Our own checks::

   scan shift PASSED: 16 chains
   reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
   PASS utilization 53.16 % (limit 60.00 %)
   PASS slvt_share 1.55 % (limit 25.00 %)
   PASS port registers of core_clk: 1369, worst 17.9 ps from the mean (window 47.0), 0 over
   PASS insertion of cfg_clk against core_clk: 1.7 ps apart (limit 20.0)
   make signoff: passed

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
setup slack, func               +58.4 ps    +247.8 ps   +315.0 ps
setup slack, shift              +290.7 ps   +369.9 ps   +414.9 ps
hold slack, both modes          +25.7 ps    +14.9 ps    +8.4 ps
core_clk insertion (mean)       255.1 ps                148.3 ps
==============================  ==========  ==========  ==========

The layout has 42,526 placed cells (7,907 um2 without fill and taps), 53.2%
utilization, 367 mm of signal wire, no router violation and no DRC marker
outside the rules that stock blocks break too. Clock skew reads 35 ps and the
clock pins' slew 35 ps. The workload runs at 64 cycles per block and draws
40.3 mW at TT, 22.1 mW of it in the macros. The static drop is 3.4 mV, 0.49%
of the supply. Coverage is 99.8% of lines and 99.2% of branches, and the
mutant draw caught 30 of 30 overall and 17 of 20 in control logic.

The figures equal those of signoff-01 run c, so the layout rebuilds exactly
from the committed files. The routed picture in ``doc/images/tnr-routed.png``
is from this run (``make picture``).

Nothing failed, so no fix follows. What stays thin: hold at the fast corner
(+8.4 ps) and one track of global-route margin west of ``u_win_chroma``
(signoff-01).
