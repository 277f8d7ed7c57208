signoff-10: both ECOs with the shared ECO scripts
=================================================

Two sign-off runs in the working tree with ``--record``, beside each other:

::

    make ECO=1 THREADS=4 signoff SIGNOFF_ARGS=--record            (commit 2ae15df)
    make GRADE=1250 ECO=1 THREADS=8 signoff SIGNOFF_ARGS=--record (commit c808ca5)

The first rebuilt ``tnr_eco1`` from the sources with the ECO scripts that
both grades now share: a new patched synthesis, the logic step with the
clock-gate and signal-exchange changes, the spare mapping, the routing of the
ECO's nets and the new repair step. A first run of the grade's ECO at 2ae15df
without ``--record`` gave the same figures and set its goal of 29 rerouted
nets and its record (commit c808ca5).

``tnr_eco1``, rebuilt
---------------------

::

    repair slow setup: worst slack through the ECO's cells +1217.1 ps, through its nets +636.2 ps, 0 paths below zero, nothing changed
    repair fast hold: worst slack through the ECO's cells +25.8 ps, through its nets +25.8 ps, 0 paths below zero, nothing changed
    DIGEST PASS build/tnr_eco1/flow/results/asap7/tnr/base/6_final.def matches eco/eco1.digest
    PASS  frozen       13 of 13 items passed, 138 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The logic step gave release 1.2's patch and patched synthesis byte for byte,
the repair step changed nothing, and the final DEF is release 1.2's, as its
record shows. The record run wrote the 14 figures of ``tnr_eco1`` into
``runs/signoff.csv`` and left the file unchanged, so every figure equals
release 1.2's.

``tnr_1250_eco1``
-----------------

::

    DIGEST PASS build/tnr_1250/flow/results/asap7/tnr/base/6_final.def matches eco/base_1250.digest
    repair slow setup: worst slack through the ECO's cells +909.9 ps, through its nets +356.5 ps, 0 paths below zero, nothing changed
    repair fast hold: worst slack through the ECO's cells +36.7 ps, through its nets +21.7 ps, 0 paths below zero, nothing changed
    PASS  frozen       13 of 13 items passed, 138 s
    OPEN  coverage     1 of 2 items passed, 308 s
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at 1238.800 ns,
            core cycle 1548: out_last is 0 on beat 11 [open: tool: the same fault as tnr_1250:coverage:run ...]
    PASS  bench        16 of 16 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 937 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN tnr_1250_eco1 (not signed off): 28 passed; open: coverage; not applicable: antenna, rebuilt, levels, faults, record

The other groups passed too: lock, placement, grid, size, structure, macros,
design, parasitics, electrical, slack, corners, crossings, lvs, equiv,
exceptions, constrained, clocks, sdc, routing, power, rtl, gatesim, ir and
drc. The rows ``tnr_1250_eco1`` in ``runs/signoff.csv`` come from this run.

============================  ============  ===============
Figure                        ``tnr_1250``  ``tnr_1250_eco1``
============================  ============  ===============
setup slack at SS             +13.5 ps      +13.5 ps
hold slack at FF              +13.3 ps      +13.3 ps
power at TT                   48.15 mW      48.15 mW
cell area                     7,977.9 um2   7,977.9 um2
wire length                   366,645 um    366,947 um
timed endpoints               56,187        56,189
synthesis cells               33,528        33,541
============================  ============  ===============

Sign-off times two more endpoints in the ECO, which we did not list one by
one. The synthesis count is that of the base's synthesis with the change,
which sign-off's equivalence reads.

Our own checks
--------------

Both runs passed every one of our own final checks: scan shift through 16
chains of the final netlist, the four-state reset check, the clock, cell and
spare measures (13 spares used in each), the grade's bench stand-in on the
patched sources at 800 ps (``grade bench: +test=reset_core at 0.8 ns
passes``), and the ECO's checks on good and bad inputs:

::

    PERIODS PASS: 8 periods and the flow configuration agree with build/tnr_1250_eco1/src/design_1250.json
    eco-periods-broken: design.json was refused for tnr_1250_eco1
    DIGEST PASS .../tnr_1250_eco1/.../6_final.def matches eco/eco1_1250.digest
    eco-digest-broken: the changed base was refused
    eco-bench-base: the ECO's bench fails on the base's RTL
    ECO patch check rejected the flipped gate
    clock gates: 32 copies taken as their originals
    14726 common points proved: 0 registers changed, 0 new, 114 only in the base
    ECO logic step refused with u_buffers.g_macro[0].u_hold_gate.u_icg_part1/ENA moved
    ECO repair case: 37 nets rerouted clean, no hold path of the ECO below zero

For ``tnr_eco1`` the same checks passed, with ``design_1250.json`` refused
for it, its record matching, no gate copies (``clock gates: 0 copies taken
as their originals``), and the repair case routing 27 nets clean. The
gate-copy fault is not run for it, since its base has no copies.

Not run here: the grade's base and the 1.0625 GHz base were not signed off
again, since neither their sources nor their scripts changed and both
rebuilt to their records. The clean-checkout release runs follow in
signoff-11.
