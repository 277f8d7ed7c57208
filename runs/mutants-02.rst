mutants-02: seed-2 survivor 25 traced and proven
================================================

Sign-off's mutant draw with seed 2 has left one survivor on revision 2 since
release 2.0: mutant 25, which inverts bit 4 of ``ref_beat_index`` in the
test for beat 0 that ``u_buffers.ref_open`` makes. We drew it again on the
RTL of commit 9e85cfb, which is ``tnr_r2``'s frozen RTL, with 4 cores:

.. code-block:: sh

   signoff run signoff/tnr_r2.toml --only mutants --seed 2 -j 4 --out build/signoff/mutants_seed2

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 224 s
           note: all: set aside by rule, without proof, and redrawn: 15. ...
           note: survivor 25 (all): rtl/tnr_buffers.sv:156: u_port_in.u_ref_frame.index[4] inverted
           in 'ref_beat_index == 6'd0', in the logic of u_buffers.ref_open (Yosys's $logic_not,
           pin A, bit 4 of 6)

The draw is the one that power-02 gives: 29 of 30 caught over all modules,
20 of 20 in control logic, with 25 the only survivor.

Cause
-----

``ref_owned`` counts the banks that the reference port holds. It rises with
``ref_open``, when beat 0 of a block is accepted, and falls with
``release_banks``. Its only reader is ``ref_beat_accept``, which holds back
beat 0 while both banks are owned. The frame unit presents every block as
beats 0 to 47 in order: a short block is padded and the extra beats of a long
one are dropped. Its index leaves 0 only when beat 0 is taken and returns to
0 only after beat 47 or a reset. The mutant raises the count at beat 16
instead, so it holds one bank less while the index is 1 to 16 and the same
count whenever the index is 0, the only time the count is read. A reset in
that window clears the count and the index in the same cycle, since both
units take the same core reset. No output can change in function mode, and
the locked bench has no way to catch the mutant. (The count sits on a scan
chain, so scan shift does see it.)

Proof
-----

``make mutant-proofs`` now proves 25 with the region miter of mutants-01 on
``u_buffers``, at a cut point on ``u_buffers.ref_beat_accept`` and with one
level of helper invariant:

.. code-block:: systemverilog

   assert (u_buffers_mutant__ref_owned + 2'(late) == u_buffers__ref_owned);

where ``late`` is the frame index between 1 and 16. The helper is proven
with nothing assumed (task ``level1``), then assumed in the miter. The cut
lets the mutant copy read the original's accept, and the proof then also
requires the copy's own accept to be equal in every cycle, so by induction it
holds for the region without the cut. ``proof_netlist.py`` accepted no cut on
an output of the region before. It now leaves the output comparison on the
mutant's own value. Row ``ref_full`` below shows that a wrong reference
accept is still caught at the cut, and row 93 that the other outputs are
still compared.

The proof ran out of time twice before the cut was used. The third row
was run after the proof passed, to see whether the helper is needed. The
second row's status file was reused by the next attempt, so its figures are
from that run's output as printed, not from a kept file.


========================  ==========================  ================  =====
Setup                     Task                        Result            Time
========================  ==========================  ================  =====
no cut, no helper         miter                       TIMEOUT           602 s
no cut, helper            level1, miter               TIMEOUT, TIMEOUT  602 s
cut, no helper            miter                       TIMEOUT           602 s
cut, helper               level1, miter               PASS, PASS        22 s
========================  ==========================  ================  =====

Every proof and its failing setups, run with ``make mutant-proofs`` on the
tree committed as 2880cbe, on 4 threads and beside the third row's run,
8.6 minutes in all:

============  ==================  ================================  ===================  =====
Mutant        Region              Method                            Result               Time
============  ==================  ================================  ===================  =====
98            u_buffers           scorr, then pdr                   PASS                 25 s
107           u_chroma, u_blend   scorr, then pdr                   PASS                 145 s
25            u_buffers           cut, 1 helper level               PASS, PASS           22 s
29 (caught)   as 98               same                              FAIL at step 63      30 s
blend_valid   as 107              same                              FAIL at step 4       38 s
93 (caught)   as 25               same                              level1 FAIL at step  24 s
                                                                    5, FAIL at step 1
ref_full      as 25               same                              level1 PASS, FAIL    94 s
                                                                    at step 119
============  ==================  ================================  ===================  =====

Mutant 93 is the seed-2 draw's caught mutant in the same bank logic
(``cur_owned != 2'd2`` inverted in ``cur_beat_accept``). ``ref_full`` is
not drawn by sign-off: it is 25 with the bank test at beat 0 comparing with 3,
so the port takes a third block while it owns both banks. Its helper still
holds, and the miter finds the wrong accept once two blocks are waiting,
over a hundred cycles in (127 in an earlier run, 147 s). So a difference
this deep is still found with the helper assumed.

``make signoff`` runs every proof. CI ran 25 and 93 at first, leaving out
only ``ref_full``, and ``.ci/run`` then took 1,215 s on a clean clone of
319c1c6 (20.3 minutes, against 17.2 minutes at 690db29), past its aim of 20
minutes. CI's ``mutant-proofs-ci`` now leaves out 25's proof and both its
broken setups, and runs only 98, 107, 29 and ``blend_valid``. ``.ci/run``
then passed in 1,044 s on a clean clone of 2d9a593.

``make signoff`` on another clean clone of 2d9a593, from an empty build
folder, gave SIGNOFF PASS for ``tnr_r2`` with record 17 of 17, DIGEST PASS
against ``eco/tnr_r2.digest``, and every proof as above, in 55 minutes:

.. code-block:: text

   mutant 98: miter PASS (20 s)
   mutant 107: miter PASS (95 s)
   mutant 25: level1 PASS miter PASS (21 s)
   mutant 29: miter FAIL (24 s)
   mutant blend_valid: miter FAIL (30 s)
   mutant 93: level1 FAIL miter FAIL (20 s)
   mutant ref_full: level1 PASS miter FAIL (25 s)
   mutant proofs: passed
   make signoff: passed

``ref_full``'s counterexample was at step 125 there. The engine's time on it
ranged from 25 s to 147 s over the four runs.

Not checked
-----------

CI does not run 25's proof. As in mutants-01, the proofs cover function
mode only, with ``scan_en`` and
``scan_mode`` at 0, from states reached after both resets. Sign-off still
counts 25 as a survivor at seed 2 (29 of 30, against a bar of 26), because
its own two short proofs (about 35 s together in the seed-2 run) leave it
undecided. The seed-2 draw was run
with the mutants group alone; the other groups were not run for this record.
