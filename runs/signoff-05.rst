signoff-05: release 1.0 from a clean checkout
=============================================

We cloned commit 06c3c9e, release 1.0, into an empty folder with the locked
limits beside it and ran ``make signoff THREADS=8``, then ``signoff run -j 8
signoff/tnr.toml --release`` in the same checkout. The make chain rebuilt
everything from synthesis to the routed GDS and the views in about 6 minutes,
and its sign-off run took 13 minutes. The release run took 15 minutes. The
SRAMs have a typical view only, so figures on their paths, the power and the
static drop are estimates.

``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift PASSED: 16 chains
   reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
   PASS utilization 52.95 % (limit 60.00 %)
   PASS slvt_share 1.61 % (limit 25.00 %)
   clocks func/slow, func/fast, shift/slow, shift/fast: PASS
   make signoff: passed

``signoff run signoff/tnr.toml --release``::

   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open: the pending list is empty and every check that applies
passed. The record check compares the run with ``runs/signoff.csv`` from
signoff-04 and passes, and the figures are those of signoff-04 to the last
digit (setup +44.4 ps at SS, hold +11.0 ps at FF, 41,809 placed cells,
358,180 um of signal wire, 40.03 mW), so the release rebuilds exactly the
layout that signoff-04 signed off. The five checks that are not applicable
have nothing to judge here: no frozen database, no antenna rules in ASAP7,
no committed views to compare, no hardened sub-block and no project fault
list.

The CI command ``.ci/run`` on a clean checkout of the same commit passed in
8.5 minutes, mutant proofs included.
