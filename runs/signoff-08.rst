signoff-08: the 1.2 base in both grades and ECO 1
=================================================

Three sign-off runs with ``--record``, each followed by our own checks on its
final layout, on the working copy with the lock beside it:

=================================================  ==========  ==================  ===============
Command                                            Commit      Verdict             Own checks
=================================================  ==========  ==================  ===============
``make THREADS=8 signoff SIGNOFF_ARGS=--record``   63548bb     SIGNOFF PASS, 28    pass
``make GRADE=1250 THREADS=8 signoff ...``          22cca31     SIGNOFF OPEN, 27    pass
``make ECO=1 THREADS=8 signoff ...``               9ce2490+    SIGNOFF PASS, 29    pass
=================================================  ==========  ==================  ===============

The base's and the grade's layouts were made from the trial builds of
spares-01, whose stamps equal those of the committed scripts, so no stage ran
again. ``9ce2490+`` is that commit with the bench and model patches that
c6a273a then committed unchanged. The base's figures in ``runs/signoff.csv`` were rewritten for 1.2 at
63548bb, the grade's at 22cca31 and ECO 1's rows added at 1e96a8d.

::

    SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tnr_1250 (not signed off): 27 passed; open: coverage; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    PASS  frozen       13 of 13 items passed, 159 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's one open item is the coverage tool row of release 1.1. It was run
again this session with sign-off 1.6d (``--only coverage``) and failed as
before, ``ERROR at 1238.800 ns, core cycle 1548: out_last is 0 on beat 11``,
so the row stays.

For ECO 1 our own checks were first run with the ECO's results folder lacking
the base's chain report and with the spare measure counting the spares that
the ECO took as loose tie-offs, and failed on both. Commit e16c6f8 copies the
chain report and lists the taken spares, and the checks were run again on the
same layout: scan shift through 16 chains, the four-state reset check, the
clock and cell measures, the spare measure, and the ECO's checks on bad
inputs (a changed base refused, its bench failing on the base's RTL, a patch
with one flipped gate refused).

Figures
-------

======================================  =================  =================  =================
Figure                                  1.0625 GHz base    1.25 GHz base      ECO 1
======================================  =================  =================  =================
setup at SS, func                       +51.4 ps           +13.5 ps           +51.4 ps
setup at SS, shift                      +298.3 ps          +207.0 ps          +298.3 ps
hold at FF                              +10.4 ps           +13.3 ps           +9.9 ps
placed cells                            42,873             42,961             42,873
cells after synthesis                   33,337             33,528             33,350
cell area (um2), utilization            7,967, 53.4%       7,978, 53.4%       7,967, 53.4%
SLVT share of cells                     1.77%              6.01%              1.77%
power at TT, leakage                    40.68, 0.59 mW     48.15, 0.60 mW     40.68, 0.59 mW
static drop at TT, VDD / VSS            0.45 / 0.49%       0.53 / 0.58%       0.45 / 0.49%
coverage, lines / branches              99.8 / 99.2%       open (tool row)    99.8 / 99.2%
mutants, all / control                  30/30, 17/20       30/30, 17/20       30/30, 17/20
wire length                             362,988 um         366,645 um         363,324 um
DRC, router violations                  0, 0               0, 0               0, 0
cells added, removed, moved, resized                                          0, 0, 0, 0
nets rerouted                                                                 30
======================================  =================  =================  =================

ECO 1's cells after synthesis are those of the base's synthesis with the
change, which is its ``files.synth`` (eco1-01, section Equivalence). Its change
is described cell by cell in eco1-01, the spares and their cost in spares-01.

What limits the clock
---------------------

1.0625 GHz: the ``u_select`` patch registers into the ``u_sad`` row sums, 21
levels, +51.4 ps, then the alpha-to-blend product at +54.8 ps
(``make paths``). The 1.25 GHz grade: the chroma stage 5 to 6 path, which
loses about 19 ps to the skew between two clock-gate branches, then
``u_select`` into ``u_sad`` (spares-01).
