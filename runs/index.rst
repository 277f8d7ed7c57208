Runs
====

One row per run that decided something. WNS, TNS and hold are setup and hold
worst slack at the slow corner as the run's own report gives them; area is
standard-cell area after synthesis or placement in um2, without macros.
Hold at the fast corner, the binding one, is in the records.

==============  ==========  ===================  ========  =======  =========  ========  ======  ========
Run             Commit      Stage reached        WNS (ps)  TNS      Hold (ps)  Overflow  DRC     Area
==============  ==========  ===================  ========  =======  =========  ========  ======  ========
synth-sad-n     35b2496     synthesis            -39 est.  -345     n/a        n/a       n/a     6,055
place-01        55edb22     detailed placement   +45.4     0        -10.9      n/a       n/a     7,279
layout_trial    55edb22     routed ECO           +52.0     0        +5.3       0         0       n/a
scan-order-01   9cdcb17     routed ECO           +51.3     0        +9.1       0         0       n/a
signoff-01      192e4c2+    sign-off (PASS)      +58.4     0        +25.7      0         0       7,907
signoff-02      fa14c96     sign-off (PASS)      +58.4     0        +25.7      0         0       7,907
signoff-03      ab7e7b6+    sign-off (PASS)      +58.4     0        +25.7      0         0       7,907
layout-band-01  fca3988     global route         +33.7     0        +5.4       0         n/a     n/a
ir-grid-01      fa14c96     static drop study    n/a       n/a      n/a        n/a       n/a     n/a
signoff-04      a7d5131     sign-off (PASS)      +44.4     0        +18.9      0         0       7,852
mutants-01      ca1460f     formal proofs        n/a       n/a      n/a        n/a       n/a     n/a
signoff-05      06c3c9e     release (PASS)       +44.4     0        +18.9      0         0       7,852
grade-tree-01   38ebff2+    global route         +28.6     0        +5.8       0         n/a     n/a
signoff-06      d2e98ab     sign-off (OPEN)      +38.1     0        +20.6      0         0       7,822
signoff-07      51c9049     release, both        +38.1     0        +20.6      0         0       7,822
spares-01       fe32021     routed, both grades  +51.4     0        +22.1      0         0       7,967
signoff-08      63548bb     sign-off, 3 levels   +51.4     0        +22.1      0         0       7,967
eco1-01         9ce2490+    ECO 1 (PASS)         +51.4     0        +22.1      0         0       7,967
signoff-09      2581b68     release, 3 levels    +51.4     0        +22.1      0         0       7,967
records-01      2a192bf     tape-out records     n/a       n/a      n/a        n/a       n/a     n/a
eco1-1250-01    c808ca5     ECO 1, grade (OPEN)  +13.5     0        +34.6      0         0       7,978
signoff-10      c808ca5     sign-off, 2 ECOs     +51.4     0        +22.1      0         0       7,967
signoff-11      c007690     release, 4 levels    +51.4     0        +22.1      0         0       7,967
power-01        2646867     sign-off (FAIL)      +51.2     0        +19.9      0         0       7,904
records-02      c007690     release, 4 levels    +51.4     0        +22.1      0         0       7,967
power-02        534b4da     power per change     +51.3     0        +29.1      0         0       7,954
macro-clock-01  534b4da     macro clock lead     +51.3     0        +29.1      0         0       7,954
signoff-12      534b4da     sign-off (PASS)      +51.3     0        +29.1      0         0       7,954
signoff-13      9f5110d     release (PASS)       +51.3     0        +29.1      0         0       7,954
power-03        c007690     power breakdown      n/a       n/a      n/a        n/a       n/a     n/a
grade-gates-01  b1200d7     clock gates, 800 ps  +33.5     0        +23.8      0         0       7,969
signoff-14      090b9d0     sign-off (OPEN)      +33.5     0        +23.8      0         0       7,969
signoff-15      b9b51a4     release, both        +33.5     0        +23.8      0         0       7,969
outline-01      b3ae5e1     global route, 3      +44.7     0        +7.4       0         n/a     n/a
signoff-16      c4c65c8     sign-off (PASS)      +49.1     0        +28.1      0         0       7,892
signoff-17      8cbeaab     release, 3 levels    +49.1     0        +28.1      0         0       7,892
coverage-01     5e56521     coverage (OPEN)      n/a       n/a      n/a        n/a       n/a     n/a
clock-gates-01  9e85cfb     gating check         +51.3     0        +29.1      0         0       7,954
mutants-02      2880cbe     formal proofs        n/a       n/a      n/a        n/a       n/a     n/a
interface-01    3b9f4d8     documents, 3 levels  n/a       n/a      n/a        n/a       n/a     n/a
==============  ==========  ===================  ========  =======  =========  ========  ======  ========

Records: ``synth-sad-n.rst``, ``place-01.rst``, ``layout_trial.rst``, ``scan-order-01.rst``,
``signoff-01.rst``, ``signoff-02.rst``, ``signoff-03.rst``, ``layout-band-01.rst``,
``ir-grid-01.rst``, ``signoff-04.rst``, ``mutants-01.rst``, ``signoff-05.rst``, ``grade-tree-01.rst``,
``signoff-06.rst``, ``signoff-07.rst``, ``spares-01.rst``, ``signoff-08.rst``, ``eco1-01.rst``, ``signoff-09.rst``,
``records-01.rst``, ``eco1-1250-01.rst``, ``signoff-10.rst``, ``signoff-11.rst``,
``power-01.rst``, ``records-02.rst``, ``power-02.rst``, ``macro-clock-01.rst``, ``signoff-12.rst``, ``signoff-13.rst``,
``power-03.rst``, ``grade-gates-01.rst``, ``signoff-14.rst``, ``signoff-15.rst``,
``outline-01.rst``, ``signoff-16.rst``, ``signoff-17.rst``, ``coverage-01.rst``,
``clock-gates-01.rst``, ``mutants-02.rst``, ``interface-01.rst``.
interface-01 settles six statements of the interface and the specification against the RTL
and the scan order files of the three revision 2 levels, rebuilt to their tape-out records.
clock-gates-01 is ``tnr_r2`` again, rebuilt from a clean clone (PASS, +51.3 ps and +11.4 ps
of hold at FF, as signoff-12), with the gating check on that layout. mutants-02 proves
seed-2 survivor 25 on the frozen RTL.
From outline-01 on the rows are the derivative ``tnr_r2s``, revision 2 in the 380-row outline,
at 941 ps. outline-01's row is its first trial at global route with the flow's own slacks
(trials 2 and 3 are in the record), and signoff-16 reads +10.7 ps of hold at FF. signoff-17
also rebuilt ``tnr_r2`` (PASS, +51.3 ps, as signoff-12) and ``tnr_1250_r2`` (OPEN, +33.5 ps,
as signoff-14) from clean checkouts.
From power-03 on the rows are revision 2 of the 1.25 GHz product, ``tnr_1250_r2``, at 800 ps;
power-03 reads release 1.3's grade from the records-02 rebuild, and signoff-14 reads +13.2 ps
of hold at FF. signoff-15 also rebuilt ``tnr_r2`` at b9b51a4 and at 2f46de8 (PASS, +51.3 ps, as signoff-12).
From power-01 on the rows are revision 2, ``tnr_r2``, at 941 ps; records-02 is release 1.3
rebuilt by its recipe, and its row gives its 1.0625 GHz base. signoff-12 reads +11.4 ps of
hold at FF.
The rows from spares-01 on give the 1.0625 GHz base of release 1.2; the grade's base reads
+13.5 ps of setup and +13.3 ps of hold at FF, and ECO 1 +9.9 ps of hold at FF (signoff-08). Runs from grade-tree-01 on are of the 1.25 GHz grade at
800 ps, and signoff-06 and signoff-07 also give 1.0 rebuilt beside it (signoff-07: 1.0 PASS with
+44.4 ps, the grade OPEN on its tool row). The commit ``192e4c2+`` is that commit with the make
chain and constraint changes that the record describes, and ``ab7e7b6+`` is that commit with
the locked limits copied in (commit 27774c2). Hold at the fast corner is +8.4 ps in
signoff-02 and signoff-03, +11.0 ps in signoff-04 and signoff-05, and +9.2 ps in signoff-06. The
commit ``38ebff2+`` is that commit with the gate split and settings that 1724744 holds.

eco1-1250-01 is ECO 1 on the grade at 800 ps, with +13.3 ps of hold at FF
like the grade's base, and signoff-10 gives ``tnr_eco1`` (the row's figures,
rebuilt with the shared ECO scripts) and ``tnr_1250_eco1``.

``signoff.csv`` is generated: the sign-off command writes it with
``signoff run signoff/tnr.toml --record`` (rows ``tnr``) and
``signoff run signoff/tnr_1250.toml --record`` (rows ``tnr_1250``) and
``signoff run signoff/tnr_eco1.toml --record`` (rows ``tnr_eco1``) and
``signoff run signoff/tnr_1250_eco1.toml --record`` (rows ``tnr_1250_eco1``), the first four at
commits up to c007690, and ``signoff run signoff/tnr_r2.toml --record`` (rows ``tnr_r2``), and its
record check then holds later runs to it. The pictures in ``doc/images`` come from ``flow/picture.tcl``
(``make picture`` for the routed one), and those of the spare cells from
``flow/mark_picture.py`` (``make spare-picture``).
