signoff-09: release 1.2 from a clean checkout
=============================================

A clean clone of the release commit 2581b68 (tag ``v1.2``) with the locked
limits copied beside it and an empty build folder ran, one after another for
the base and ECO 1 and beside them for the grade:

::

    make THREADS=8 signoff SIGNOFF_ARGS=--release
    make ECO=1 THREADS=8 signoff SIGNOFF_ARGS=--release
    make GRADE=1250 THREADS=4 signoff SIGNOFF_ARGS=--release

Each built its level from the sources: the base's flow to GDS and views, the
ECO's patched copy, synthesis, logic patch and metal change on the base it
had just built, and the grade's flow. The ECO's check of the rebuilt base
against the tape-out record passed, so the base rebuilds to the DEF that
``eco/base.digest`` holds:

::

    DIGEST PASS .../build/tnr/flow/results/asap7/tnr/base/6_final.def matches eco/base.digest
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed, 110 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ERROR coverage     1 of 2 items passed, 916 s
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at
            1238.800 ns, core cycle 1548: out_last is 0 on beat 11
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tnr_1250 (not signed off): 28 passed; failed: coverage; not applicable: frozen,
      antenna, rebuilt, levels, faults

The release runs of ``tnr`` and ``tnr_eco1`` pass with nothing open. The
grade's fails on its coverage tool row alone, since a release run excuses no
pending row, as in release 1.1 (signoff-07). Every figure of the three
reports equals the one of signoff-08, and the record checks pass against the
committed rows.

Our own checks passed at every level: scan shift through 16 chains, the
four-state reset check, the clock, cell and spare measures, the grade's bench
stand-in, and for ECO 1 its checks on bad inputs::

    eco-digest-broken: the changed base was refused
    eco-bench-base: the ECO's bench fails on the base's RTL
    ECO patch check rejected the flipped gate:

The grade's ``make signoff`` ends with ``FAILED`` only because the sign-off
command exits 1 on its release run.

A second clean clone of the same commit ran ``.ci/run`` with an empty home:
it passed in 13 minutes (12m59.8s), with the new spare measures of both
grades, the spare fault and the ECO's patch application, constraint checks
with their fault, and sign-off's lock, design and bench groups on
``tnr_eco1`` (bench 16 of 16).
