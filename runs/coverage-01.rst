coverage-01: the grade's coverage row tried again
=================================================

A ``tool:`` row is tried again whenever the sign-off command may have
changed. ``tnr_1250_r2`` has one, its coverage row, so sign-off's coverage
group was run alone on the RTL of commit 5e56521, whose design and bench are
those of 8cbeaab. The installed sign-off is 1.6d, the version of signoff-14
to signoff-17.

.. code-block:: sh

   signoff run signoff/tnr_1250_r2.toml --only coverage --out build/signoff/retry_cov_1250

It took 124 s and failed exactly as before, on the same beat:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 124 s
           error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after:
           ERROR at 1238.800 ns, core cycle 1548: out_last is 0 on beat 11; ... [open: tool: ...]
   SIGNOFF PARTIAL tnr_1250_r2 (not signed off): 0 passed; open: coverage; not run: lock, ...

The row in ``signoff/pending`` stays as it is, with its stand-in
``make GRADE=1250 grade-bench``. Only the coverage group ran. The other
groups were not run again here; signoff-17 holds the level's last full run.

The same command ran again at commit 20e91bc, whose design and bench are
those of 8cbeaab too, with the same sign-off version, into
``build/signoff/retry_cov_1250b``. It took 138 s and failed on the same beat
at 1238.800 ns, so the row stays.

A third try ran at commit 3b9f4d8 in a clean clone, again with sign-off
1.6d and the design and bench of 8cbeaab, into
``build/signoff/retry_cov_39``. It took 153 s and failed on the same beat at
1238.800 ns, so the row stays.
