signoff-13: release 2.0 from a clean checkout
==============================================

A clean clone of the release commit 9f5110d beside the locked limits, with
the limits copied in and an empty build folder, ran the release run:

::

    make THREADS=8 signoff SIGNOFF_ARGS=--release

It built ``tnr_r2`` from the sources and took 23 minutes.

::

    PASS  mutants      2 of 2 items passed
            note: survivor 98 (control): rtl/tnr_buffers.sv:612: ...
            note: survivor 107 (control): rtl/tnr_chroma.sv:173: ...
    PASS  goals        5 of 5 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=32.255 period_ns=0.941 setup_slack_ns=0.05134 hold_slack_ns=0.011448 ...
    SIGNOFF PASS tnr_r2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals signoff-12's, and the record check held them to the
committed rows. ``make freeze-check`` found the rebuilt final DEF equal to the
tape-out record, at eight threads like the record:

::

    DIGEST PASS .../build/tnr_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_r2.digest

Our own checks passed (``make signoff: passed``): scan shift through 16
chains, the four-state reset check, clocks and port registers, cells and SLVT
share (1.66%), spare islands and flops, and the drop-in check against
release 1.3's pin table (955 pins). ``make macro-pins`` on the clean build
gave the figures of macro-clock-01 at both corners.

``.ci/run`` passed on a clean clone of the same commit in 8 minutes: the
bench with coverage and mutants, the four-state reset check, the flow through
placement with its constraint and supply checks, the floorplan, scan and spare
checks with their failing cases, the equivalence check of the placed netlist,
sign-off's early run, the mutant proofs, and the drop-in check of the placed
abstract with its failing case.
