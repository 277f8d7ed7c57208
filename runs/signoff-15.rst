signoff-15: release 2.1 from clean checkouts
============================================

Three clean clones of b9b51a4, the commit that froze ``tnr_1250_r2``, stood
beside the locked files, each with its own empty build folder. b9b51a4 is
the grade's last change to a layout or sign-off input; the later commits
change which command-line variables count as flow settings, add the grade's
drop-in failing case to ``make ci`` and change documents and records.

``tnr_r2``
----------

``make THREADS=4 signoff`` built ``tnr_r2`` from the sources and gave
SIGNOFF PASS in 34 minutes, with every figure equal to its rows in
``runs/signoff.csv``, and the tape-out record check, now part of ``make
signoff``, passed::

    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS tnr_r2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    DIGEST PASS .../build/tnr_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_r2.digest
    make signoff: passed

So the grade's work left revision 2 of the 1.0625 GHz product as it was
taped out.

``tnr_1250_r2``
---------------

``make GRADE=1250 THREADS=4 signoff SIGNOFF_ARGS=--release`` built the grade
from the sources and ran sign-off with the release bars, which excuse no
pending row. It failed on the coverage ``tool:`` row alone, and every other
check passed, the record check and the tape-out record check included::

    FAIL  coverage     1 of 2 items passed
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at 1238.800 ns,
            core cycle 1548: out_last is 0 on beat 11; ...
    PASS  goals        5 of 5 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL tnr_1250_r2 (not signed off): 29 passed; failed: coverage; not applicable: frozen, antenna, rebuilt, levels
    scan shift PASSED: 16 chains
    ABSTRACT PASS build/tnr_1250_r2/views/tnr_1250_r2.lef against eco/tnr_1250_eco1_r13_pins.txt: outline and 955 pins match
    DIGEST PASS .../build/tnr_1250_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_1250_r2.digest
    grade bench: +test=reset_core at 0.8 ns passes
    make signoff: FAILED

The figures equal signoff-14's (38.141 mW, 19.12 mW outside the macros,
+33.5 ps setup, +13.2 ps hold). Sign-off took 32 minutes. This is the grade's
``--release`` verdict: it fails, on the one row that ``signoff/pending``
lists, so the grade is not signed off.

CI
--

``.ci/run`` on the third clone passed in 10 minutes, with the grade's flow
through placement, its constraint, supply, floorplan and spare checks,
sign-off's early run, the drop-in check against release 1.3's grade and the
four-state reset run at 800 ps with its failing case.

Release commit
--------------

After the Makefile's last changes we ran again on clean clones of 2f46de8,
the commit that states release 2.1. ``make THREADS=4 signoff`` rebuilt
``tnr_r2`` with SIGNOFF PASS, 30 groups, record 17 of 17 and DIGEST PASS
against ``eco/tnr_r2.digest`` in 39 minutes, and ``.ci/run`` passed in
10 minutes, the grade's drop-in failing case included::

    ABSTRACT FAIL build/tnr_1250_r2/dropin/moved_pin.lef against eco/tnr_1250_eco1_r13_pins.txt: 1 difference(s)

The grade's ``--release`` run was not repeated at 2f46de8. Between the two
commits nothing changed that its build or its sign-off reads.

