signoff-07: release 1.1 from a clean checkout
=============================================

Commit 51c9049 (tag ``v1.1``), cloned into a new folder with an empty build
folder and the lock beside it. Both grades were built and judged side by
side from the one checkout:

* ``make THREADS=6 signoff``, then ``signoff run signoff/tnr.toml --release``
* ``make GRADE=1250 THREADS=6 signoff``, then
  ``signoff run signoff/tnr_1250.toml --release``

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: passed
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)

    SIGNOFF OPEN tnr_1250 (not signed off): 28 passed; open: coverage; not applicable: frozen,
    antenna, rebuilt, levels, faults
    grade bench: +test=reset_core at 0.8 ns passes
    make signoff: passed
    ERROR coverage     1 of 2 items passed, 642 s                                               (--release)
    SIGNOFF FAIL tnr_1250 (not signed off): 28 passed; failed: coverage; not applicable: frozen,
    antenna, rebuilt, levels, faults                                                            (--release)

Release 1.0 rebuilt from scratch to the same layout. Its record check passed
16 of 16 items against the rows committed for release 1.0, and every figure
in ``runs/signoff.csv`` equals this run's. Its release run passes with
nothing open.

The grade rebuilt to the layout of signoff-06. Its record check passed 16 of
16 items against the grade's rows, each figure again equal (setup +38.1 ps
at SS, hold +9.2 ps at FF). Every check passes except the coverage run that
``signoff/pending`` lists as a tool row, so the verdict is SIGNOFF OPEN, and
the release run, which takes no open item, fails on that row alone. The
cause is in signoff-06, section Coverage at 800 ps. Our own checks passed for
both grades: scan shift through all 16 chains, the four-state reset check on
the final netlist (unknown start and three random starts), the clock and
cell measures (SLVT 1.61% and 5.28%), and for the grade the bench's core
reset run at 800 ps in the four-state simulator.

``.ci/run`` on another clean checkout of 51c9049, with an empty home, passed
in 699 s, including the grade's placement, constraint checks, early sign-off
and the grade bench with its faulty copy.
