clock-gates-01: the gating check on tnr_r2's signed-off layout
==============================================================

``make clock-gates`` gained its gating check for the grade
(grade-gates-01), after ``tnr_r2`` was signed off, so the check had never
read ``tnr_r2``'s layout. We rebuilt ``tnr_r2`` in a clean clone of commit
9e85cfb, from an empty build folder with the locked limits beside it and 4
threads, and ran the check on the result with the parasitics of that
sign-off run:

.. code-block:: sh

   make signoff
   make clock-gates

``make signoff`` took 56 minutes and gave the figures of signoff-12, so the
layout read below is the signed-off one:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 532 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=32.255 period_ns=0.941 setup_slack_ns=0.05134 hold_slack_ns=0.011448 ...
   SIGNOFF PASS tnr_r2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   DIGEST PASS .../build/tnr_r2/flow/results/asap7/tnr/base/6_final.def matches eco/tnr_r2.digest
   make signoff: passed

Every one of the 176 gates meets its gating check, setup at SS and hold at
FF:

.. code-block:: text

   gating checks: 176 gates, worst setup slack 142.5 ps at u_buffers.u_load_gate.u_icg, 0 below zero
   gating checks: 176 gates, worst hold slack 63.4 ps at u_chroma.u_stage6_gate.u_icg, 0 below zero

The tightest gates at each corner (slack, ps):

=============================================  ========  =============================  ========
Setup at SS                                    Slack     Hold at FF                     Slack
=============================================  ========  =============================  ========
``u_buffers.u_load_gate``                      142.5     ``u_chroma.u_stage6_gate``     63.4
``u_port_in.u_ref_frame.g_entry[0]``           149.3     ``u_chroma.u_gain_gate``       64.2
``u_port_in.u_ref_frame.g_entry[1]``           166.9     ``u_chroma.u_stage4_gate``     64.3
``u_out_pack.u_port_gate``                     184.8     ``u_alpha.u_alpha_gate``       73.1
=============================================  ========  =============================  ========

The same RTL in the other two layouts, from their own records:

=================  ======  =====================  ====================  ===================
Level              Gates   Setup at SS, worst     Hold at FF, worst     Run
=================  ======  =====================  ====================  ===================
``tnr_r2``         176     +142.5 ps              +63.4 ps              clock-gates-01
``tnr_r2s``        176     +141.1 ps              +60.2 ps              signoff-16
``tnr_1250_r2``    206     +68.1 ps               +59.7 ps              grade-gates-01
=================  ======  =====================  ====================  ===================

The derivative has the same gates and nearly the same margins. The grade has
30 more, since its wide gates are split, and a period 141 ps shorter. The check's
failing case is grade-gates-01's run at a 700 ps period; it was not repeated
on this layout. Nothing in the layout changed, and the reports are kept in
the build folder only.
