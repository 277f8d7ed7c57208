signoff-03: the whole lock, outline goal included
=================================================

The locked limits gained the outline, fixed at RTL freeze, as a goal on the
die area. We copied them in again (commit 27774c2) and ran ``make signoff
THREADS=8`` in the project's own checkout, which has the locked limits
folder beside it, so that ``lock`` and ``goals`` are judged. The sources were
those of commit ab7e7b6, whose layout is the one of signoff-02. The run took
17 minutes, 11 of them in the sign-off command.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals read 64 cycles per block (at most 64) and a die area of
27,462.3 um2 (27,462.0 to 27,462.6). Every other figure equals signoff-02:
setup +58.4 ps at SS, hold +8.4 ps at FF, 42,526 placed cells. The layout
did not change, so ``runs/signoff.csv`` was not written again, and our own
checks passed as before.

This run is the starting point of the changes that layout-band-01 and
signoff-04 record.
