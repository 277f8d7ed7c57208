signoff-11: release 1.3 from a clean checkout
=============================================

A clean clone of the release commit c007690 (tag ``v1.3``) beside the locked
limits, with the limits copied in and an empty build folder, ran the four
levels' release runs in two chains side by side, five threads each:

::

    make THREADS=5 signoff SIGNOFF_ARGS=--release
    make ECO=1 THREADS=5 signoff SIGNOFF_ARGS=--release

    make GRADE=1250 THREADS=5 signoff SIGNOFF_ARGS=--release
    make GRADE=1250 ECO=1 THREADS=5 signoff SIGNOFF_ARGS=--release

Each base was built from the sources, and each ECO started from the base its
chain had just built. Every final DEF matched its committed record, at five
threads where the records came from four (the releases' own builds) and, for
the grade's base, six (records-01):

::

    DIGEST PASS .../build/tnr/flow/results/asap7/tnr/base/6_final.def matches eco/base.digest
    DIGEST PASS .../build/tnr_1250/flow/results/asap7/tnr/base/6_final.def matches eco/base_1250.digest
    DIGEST PASS .../build/tnr_eco1/flow/results/asap7/tnr/base/6_final.def matches eco/eco1.digest
    DIGEST PASS .../build/tnr_1250_eco1/flow/results/asap7/tnr/base/6_final.def matches eco/eco1_1250.digest

Both repair steps reported nothing changed, with the slacks of signoff-10.

Verdicts
--------

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    ERROR coverage     1 of 2 items passed, 767 s
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at 1238.800 ns,
            core cycle 1548: out_last is 0 on beat 11 [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tnr_1250 (not signed off): 28 passed; failed: coverage; not applicable: frozen, antenna,
      rebuilt, levels, faults

    PASS  frozen       13 of 13 items passed, 129 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       13 of 13 items passed, 110 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR coverage     1 of 2 items passed, 972 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL tnr_1250_eco1 (not signed off): 29 passed; failed: coverage; not applicable: antenna,
      rebuilt, levels, faults

The release runs of ``tnr`` and ``tnr_eco1`` pass with nothing open. Those of
``tnr_1250`` and ``tnr_1250_eco1`` fail on their coverage ``tool:`` rows
alone, since a release run excuses no pending row; the grade's row was so
tried again with sign-off 1.6d and failed as before. Every record check
passed against the committed rows of ``runs/signoff.csv``.

Our own checks
--------------

Our own checks passed at all four levels: scan shift through 16 chains of
each final netlist, the four-state reset check, the clock, cell and spare
measures, the grade's bench stand-in at 800 ps (on the patched sources for
the grade's ECO), and each ECO's checks on good and bad inputs:

::

    PERIODS PASS: 8 periods and the flow configuration agree with build/tnr_1250_eco1/src/design_1250.json
    eco-periods-broken: design.json was refused for tnr_1250_eco1
    eco-periods-broken: design_1250.json was refused for tnr_eco1
    eco-digest-broken: the changed base was refused
    eco-bench-base: the ECO's bench fails on the base's RTL
    ECO patch check rejected the flipped gate
    clock gates: 32 copies taken as their originals
    14726 common points proved: 0 registers changed, 0 new, 114 only in the base
    ECO logic step refused with u_buffers.g_macro[0].u_hold_gate.u_icg_part1/ENA moved
    ECO repair case: 37 nets rerouted clean, no hold path of the ECO below zero   (grade)
    ECO repair case: 27 nets rerouted clean, no hold path of the ECO below zero   (1.0625 GHz)

The grade's two ``make ... signoff`` runs end with ``FAILED`` only because
the sign-off command exits 1 on their release runs. The base chain took
26 minutes for ``tnr`` and 40 for ``tnr_eco1``, the grade's 27 and 42.

Continuous integration
----------------------

``.ci/run`` on a clean clone of c007690 with an empty home passed in 15.0
minutes (real 15m0.5s), the grade ECO's patch, period check, constraint
checks and sign-off groups included. A first try, on another clean clone
while the four release runs loaded the machine, stopped after 81 s in
sign-off's mutants group of ``tnr``, which could not start its bench: the
bench's script was still open for writing (``prlimit: failed to execute
.../mutants/bench0/test=registers.sh: Text file busy``). That is a race
inside the sign-off command. The same commit passed when it ran again, and
the earlier CI run of ee2faf4 passed in 15.0 minutes too.
