==========================
Daffodil-TNR release 2.0
==========================

Release 2.0 is revision 2 of the 1.0625 GHz product, level ``tnr_r2``: a
full respin with ECO 1 in the RTL and less power, at release 1.0's clock,
outline and pins, so that the top takes it as a drop-in for release 1.3's
1.0625 GHz block. It is commit 9f5110d. Its sign-off run is signoff-12
(commit 534b4da), and its release run from a clean checkout of 9f5110d,
signoff-13, gave SIGNOFF PASS with every figure equal and the final DEF equal
to the tape-out record. The 1.25 GHz product stays at
release 1.3 (commit c007690), whose levels rebuild by the README's recipe
(run records-02).

What changed
============

ECO 1 in the RTL. ``rtl/`` is release 1.3's RTL with ``eco/rtl.patch``
applied as written, so the block reads register map revision 2 (ID
0x544E5202 and the sticky STATUS bit ``OUT_STALL``), and the model takes
``eco/model.patch``. The locked bench is the one both ECO levels signed off
with.

Macro clock gates. Each SRAM's clock passes a clock gate of its own, enabled
by the request that drives its chip enable for the coming edge and opened by
``scan_en``. The gate sits ahead of the macro's BUFx12, and the tree step
hangs it on the ungated tree, through a feed buffer and balance buffers where
needed, so each SRAM pin keeps its lead on the registers for the macros'
input hold (run macro-clock-01). Twelve faults planted in the gates' enables
make the bench fail.

Logic power. The select stage 1 and the current block's read register load
only the half that the next stage takes, the descriptor, load, shift and
issue registers and the event counters get explicit clock gates, and the
output packer's slots see the blended data only while they are written
(run power-02).

Reset bypass. The test-mode bypass of each reset synchronizer ends in a kept
gate, ``scan_mode & ~rst_n_in``, so synthesis can't fold the raw reset into
other logic where a constant ``scan_mode`` would no longer cut it off, which
sign-off's crossings check had failed on.

Checks. ``make dropin-check`` holds the abstract to release 1.3's pin table,
``make macro-pins`` reports each SRAM's clock lead and input hold, and
``flow/power_breakdown.py`` breaks the power down. The mutant proofs moved to
revision 2's survivors.

Power
=====

On the locked bench's whole workload run at TT (estimates, with 2.5 mW for
each SRAM as the limits give it):

=============================================  ==========  ============  =========
Figure                                         power-01    revision 2    Saved
=============================================  ==========  ============  =========
whole block (``power_mw``)                     40.50 mW    32.26 mW      8.24 mW
in the macros (``macro_power_mw``)             22.08 mW    16.05 mW      6.03 mW
outside the macros                             18.41 mW    16.21 mW      2.21 mW
whole block without idle macro clock edges     34.46 mW    32.26 mW      2.20 mW
=============================================  ==========  ============  =========

power-01 is revision 2 with ECO 1 and nothing else, within 0.2 mW of release
1.2's base (40.68 and 18.59 mW). The macro gates' 6.03 mW is the fakeram
Liberty's 1.345 pJ per idle clock edge, with the chip enables high in 45.4 to
51.1% of the cycles. A compiler SRAM with its chip enable low draws only part
of that energy, so in silicon the gates save less: the last row gives both
layouts without any idle-edge energy, where revision 2 saves the logic's
2.20 mW alone. Revision 2's macro clocks run only at accesses, so that row
does not change for it.

Signed off
==========

``tnr_r2`` gives SIGNOFF PASS with 29 groups passed, the goals of 34.0 mW and
17.5 mW among them, and the twelve macro gate faults caught:

=================================  ===================  =======================
Figure                             Limit                Revision 2 (signoff-12)
=================================  ===================  =======================
setup at SS                        941 ps               +51.3 ps
hold at FF                         0                    +11.4 ps
power, workload at TT              at most 34.0 mW      32.26 mW
power outside the macros           at most 17.5 mW      16.21 mW
placed cells                       at most 85,000       42,869
static IR drop                     2%                   0.37%
coverage, lines and branches       90%                  99.8%, 99.7%
mutants, all and control           26/30, 14/20         30/30, 18/20
=================================  ===================  =======================

Setup and hold against release 1.2's base, five worst paths each: setup at
SS is limited by the same paths, ``u_select`` into the ``u_sad`` row sums,
at +51.3 against +51.4 ps, with the clock tree about 30 ps shorter at both
ends. Hold at FF is +11.4 against +10.4 ps; release 1.2's worst were the
``axi_araddr`` inputs, and revision 2's are scan-in paths between
``u_select`` flops, so nothing was lost.

Our own checks pass: scan shift through all 16 chains, the four-state reset
check, clocks and port registers, cells and SLVT share, spare islands, reach
and spare flops, the macro clock report and the drop-in check. The views
``tnr_r2.*`` were built and read back as the top reads them (the
integration notes, section Revision 2).

Open
====

No sign-off item of revision 2 is open. Known weaknesses, as in the README:

* The macro gates' saving rests on the fakeram Liberty's idle-edge charge.
* The SRAM clock lead comes from the tree step's placement estimate:
  ``u_cur`` has 53 ps of lead at SS against the 60 ps aim, and all four gates
  hang through feed buffers on one level-1 net.
* Survivors 98 and 107 are proven equivalent but counted by sign-off. At
  seed 2 survivor 25, older than revision 2, stays with its cause untraced.
  Enables held high on the new half gates or the packer's inputs would
  likely count as survivors, and none was drawn.
* The SRAMs have typical views only and no layout, so their paths, the power
  and the IR drop are estimates.
* Release 1.3's grade levels stay SIGNOFF OPEN on their coverage ``tool:``
  rows.
