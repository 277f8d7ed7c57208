mutants-01: surviving control mutants proven equivalent
=======================================================

Sign-off's mutant draw, the same on the RTL freeze commit (fa14c96) and in
signoff-04, leaves three survivors in control logic, each undecided by its
own proof of about a minute: 98 (``u_buffers.loads_done`` without its
``access_valid`` term), 99 (``u_seq.frame_start`` loading in every cycle
except those that start a block) and 109 (``u_chroma.correct_valid`` held
high after a reset). ``make mutant-proofs`` runs the proofs below, on commit
a7d5131 and later, in about four minutes with 4 threads.

We proved each equivalent with a region miter at the ``tnr`` level. The
mutated instances are copied beside the originals, fed from the original
design, and compared at every output that the rest of the design reads, in
every cycle. The SRAMs are cut out and their read data is free, and the
mutant copies must make the same SRAM accesses. Flops behind a clock gate
take the gate's enable, and cfg_clk flops update on every other core_clk
edge in either phase. Both copies start from any state with both resets
asserted, and every input is then free, both resets included, in functional
mode (``scan_en`` and ``scan_mode`` at 0). The engine is SBY with ABC's
``scorr`` and ``pdr`` and ``aigsmt z3``, with a limit of 600 s a task, and
an unfinished task fails the target.

Mutant 98 holds because every read burst lasts at least two cycles, so
``access_valid`` is never the only busy read stage. Mutant 109 holds because
the blend takes the chroma reference only in the cycle after
``correct_valid``. Mutant 99 did not converge as one miter. It is proven at
a cut point on ``take_tables``, with three levels of helper invariants, each
proven assuming only the levels below it: the buffers run one row ahead of
the sequencer, and the descriptor's frame_start is the same in both copies at
a block's first quad.

=============  ==================  ==============================  ======  =====
Mutant         Region              Method                          Result  Time
=============  ==================  ==============================  ======  =====
98             u_buffers           scorr, then pdr, unbounded      PASS    15 s
99             u_seq               cut point, 3 helper levels      PASS    11 s
109            u_chroma, u_blend   scorr, then pdr, unbounded      PASS    74 s
29 (caught)    as 98               same                            FAIL    15 s
0 (caught)     as 99               same                            FAIL    17 s
blend_valid    as 109              same                            FAIL    21 s
=============  ==================  ==============================  ======  =====

The last three rows show that each setup fails on a change that reaches the
outputs: mutant 29 at step 82, mutant 0 at step 72, and a valid stuck at 1
one stage after 109 (``blend_valid``, a change made for this purpose) at
step 4. The bench's caught mutants 90 and 10 in 109's region ran out of time
after 600 s, so that setup is held to the made-up change instead.

Sign-off still counts the three as survivors (17 of 20, against a bar of
14). Not checked: scan mode, in which 109 may differ when ``scan_en`` rises,
and anything that the mutants load differently before a reset has acted. The
mutations are made again as edits to copies of the RTL, each matched to the
gate that sign-off's mutated netlist changes, and the netlist steps are our
own scripts, guarded by the failing setups above.
