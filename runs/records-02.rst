records-02: release 1.3 rebuilt by its recipe
==============================================

Main now holds revision 2, and the lock holds revision 2's bench and limits,
so release 1.3 rebuilds from its own commit with its own locked files beside
it (README, section Rebuilding release 1.3). The recipe was run once, as a new
user would: a clean clone checked out at c007690, release 1.3's locked files
copied in as ``../shared/lock`` of the checkout and then into it with ``rsync
-rl --exclude pending``, an empty build folder, and the four release runs in
two chains side by side at four threads each:

::

    make THREADS=4 signoff SIGNOFF_ARGS=--release
    make ECO=1 THREADS=4 signoff SIGNOFF_ARGS=--release

    make GRADE=1250 THREADS=4 signoff SIGNOFF_ARGS=--release
    make GRADE=1250 ECO=1 THREADS=4 signoff SIGNOFF_ARGS=--release

Sign-off's lock group passed at every level (its copies equal the locked
files), and the verdicts are those of signoff-11:

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL tnr_1250 (not signed off): 28 passed; failed: coverage; not applicable: ...
    SIGNOFF FAIL tnr_1250_eco1 (not signed off): 29 passed; failed: coverage; not applicable: ...

The grade's two levels fail on their coverage ``tool:`` rows alone, which a
release run does not excuse: the coverage build misses the falling edge at
1238.4 ns of ``test=reset_core`` at 800 ps, as before. Every record check
passed (16 of 16 items at each level), and each final DEF matched its record
in ``eco/``, checked again with ``flow/def_digest.py --check``:

======================  ===========================  ======================  =======
Level                   Record                       Final DEF, SHA-256      Check
======================  ===========================  ======================  =======
``tnr``                 ``eco/base.digest``          bc4ab10dacb6d099...     PASS
``tnr_1250``            ``eco/base_1250.digest``     87b13c1507c3fee4...     PASS
``tnr_eco1``            ``eco/eco1.digest``          c1f110ab765b1738...     PASS
``tnr_1250_eco1``       ``eco/eco1_1250.digest``     1543807712384b75...     PASS
======================  ===========================  ======================  =======

Both ECOs' repair steps changed nothing (setup through the ECO's cells +1,217.1
and +909.9 ps at SS, hold +25.8 and +36.7 ps at FF), and our own checks passed
at all four levels: scan shift through 16 chains, the four-state reset check,
the clock, cell and spare measures, the grade's bench stand-in at 800 ps, the
ECOs' period, digest, bench, patch and gate-copy checks with their failing
cases, and the repair case (27 and 37 nets rerouted clean). The chains took
43 and 48 minutes for the 1.0625 GHz levels and 43 and 51 for the grade's.

The abstract of this rebuild's ``tnr`` gave the committed pin table
``eco/tnr_r13_pins.txt`` (``make dropin-table``), against which revision 2's
drop-in check runs.
