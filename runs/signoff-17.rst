signoff-17: release 2.2 from clean checkouts
============================================

Each level was built from an empty build folder in a clean clone of main,
with the locked limits beside it, so that sign-off's lock group compared
them. ``tnr_r2s``'s run is at 8cbeaab, the commit that froze it, where every
layout and sign-off input of release 2.2 has its final content. ``tnr_r2``'s
run is at b20eca5, after the derivative's last change to a layout input
(c4c65c8); the commits up to 8cbeaab add only the derivative's record rows,
tape-out record and pin table, and the Makefile's lists of frozen levels and
their figures. ``tnr_1250_r2``'s run is at 8cbeaab. Each ran with 4 threads,
two at a time.

===============  ==========  ========  ===============================================
Level            Commit      Minutes   Command and verdict
===============  ==========  ========  ===============================================
``tnr_r2s``      8cbeaab     41        ``make OUTLINE=small signoff
                                       SIGNOFF_ARGS=--release``: SIGNOFF PASS, 30
                                       groups, record 18 of 18, DIGEST PASS
``tnr_r2``       b20eca5     46        ``make signoff``: SIGNOFF PASS, 30 groups,
                                       record 17 of 17, DIGEST PASS
``tnr_1250_r2``  8cbeaab     44        ``make GRADE=1250 signoff``: SIGNOFF OPEN on
                                       coverage alone, 29 groups passed, record 17 of
                                       17, DIGEST PASS
===============  ==========  ========  ===============================================

::

    tnr_r2s, --release
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=21949 ... power_mw=31.984 period_ns=0.941 setup_slack_ns=0.049077
             hold_slack_ns=0.010739 ...
    SIGNOFF PASS tnr_r2s: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    DIGEST PASS .../build/tnr_r2s/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_r2s.digest
    ABSTRACT PASS build/tnr_r2s/views/tnr_r2s.lef against eco/tnr_r13_pins.txt: 955 pins match by name,
    direction, layer, edge and order, positions aside
    make signoff: passed

    tnr_r2
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tnr_r2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    DIGEST PASS .../build/tnr_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_r2.digest
    make signoff: passed

    tnr_1250_r2
    OPEN  coverage     1 of 2 items passed
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at 1238.800 ns,
            core cycle 1548: out_last is 0 on beat 11; ... [open: tool: the coverage build of the bench ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tnr_1250_r2 (not signed off): 29 passed; open: coverage; not applicable: frozen, antenna,
    rebuilt, levels
    DIGEST PASS .../build/tnr_1250_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_1250_r2.digest
    grade bench: +test=reset_core at 0.8 ns passes
    make signoff: passed

The derivative's ``--release`` run passes every release bar, its record
check equal to signoff-16's figures, and its rebuilt final DEF equals the
tape-out record written from signoff-16's layout. Our own checks passed at
all three levels, the derivative's abstract check and the frozen levels'
drop-in checks included. ``tnr_r2`` and ``tnr_1250_r2`` gave the verdicts
and figures of signoff-12 and signoff-14, with their final DEFs equal to
their tape-out records, so the derivative's work left both as taped out.
The grade's run is the plain ``make GRADE=1250 signoff``; its ``--release``
run fails on the coverage row, as signoff-15 recorded, and was not repeated.

At the release commit
---------------------

Release 2.2 is stated at 6da77e3, which changes only documents and records
after 8cbeaab. Clean clones of it gave:

* ``.ci/run`` with an empty home passed in 14 minutes, with ``make
  check-figures`` printing each level's figures and the derivative's flow
  through placement, its abstract check and its failing cases.
* ``make OUTLINE=small signoff`` gave SIGNOFF PASS with 30 groups, record 18
  of 18, the final DEF equal to ``eco/tnr_r2s.digest`` and our own checks
  passed (45 minutes, beside the run below).
* ``make signoff`` for ``tnr_r2`` first gave SIGNOFF FAIL on its faults
  group alone, with the other 29 groups, the record and the tape-out record
  passed: the machine's disk filled while the bench of fault ``cur_closed``
  was compiled (``cannot write PCH file: No space left on device``), so that
  fault's run never started. Old build folders were removed and the run was
  repeated from an empty build folder: SIGNOFF PASS with 30 groups, the
  faults group's 12 of 12 included, record 17 of 17, the final DEF equal to
  ``eco/tnr_r2.digest`` and our own checks passed (47 minutes).
