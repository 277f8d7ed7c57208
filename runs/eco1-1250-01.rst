eco1-1250-01: ECO 1 in metal on the 1.25 GHz grade's frozen base
=================================================================

ECO 1 (register map revision 2, *Daffodil-TNR interface*, section Register
map) was put on the grade's base of release 1.2 with the same patches and the
same ECO scripts as on the 1.0625 GHz base. ``make GRADE=1250 ECO=1 THREADS=8
signoff`` ran at commit 2ae15df and again with ``SIGNOFF_ARGS=--record`` at
c808ca5 (signoff-10). Sign-off gave **SIGNOFF OPEN**: 29 groups pass, frozen
and the ECO's goals among them, and the coverage build fails one run at
800 ps for the same reason as the grade's own, now a ``tool:`` row of its own.

What the shared scripts had to learn
------------------------------------

The grade differs from the 1.0625 GHz base in three ways that the ECO met:

1. **Design description.** ``make GRADE=1250 ECO=1`` copies
   ``design_1250.json`` into the patched sources, so the bench, coverage and
   power workload run at 800 ps. ``make GRADE=1250 ECO=1 eco-periods`` checks
   the level's description against its limits, modes and build (``PERIODS
   PASS: 8 periods and the flow configuration agree``), and
   ``eco-periods-broken`` refuses ``design.json`` for the grade with 9 of 9
   entries disagreeing.
2. **Clock-gate copies.** The grade's tree step split 32 gates, so its final
   netlist has 193 gates against 161 in the patched synthesis. Before the
   fix, the logic step on the grade's base against its own unpatched
   synthesis stopped with 4,961 registers on a changed clock. It now takes a
   copy as its original where master, clock root and buffered enable and
   test-enable nets agree: ``clock gates: 32 copies taken as their
   originals``, ``14726 common points proved: 0 registers changed, 0 new``
   (``eco-logic-unpatched``). A copy whose enable is moved to another gate's
   is refused (``eco-gate-copy-broken``).
3. **Patch support.** On the grade's netlist the greedy choice of base
   signals for the new OUT_STALL flop needed an eighth signal, one more than
   the step allowed. The step now first tries the greedy set with one signal
   exchanged, which found a set of six base nets and the flop's own output.
   The patch is again 12 gates and one flop, and the self-check proves the
   patched base equal to the patched synthesis at all 14,727 points.

The base is the grade's release 1.2 database: its final DEF, rebuilt by the
base's own rules, matches ``eco/base_1250.digest`` (``DIGEST PASS``), and a
copy with one cell moved by one site is refused (``eco-digest-broken``).

Change cell by cell
-------------------

The patch reuses 12 base nets: the three old D nets, the read decodes, the
STATUS write-clear terms, the stall counter's step and the cfg reset. The
spares come from four islands near the register file, three on the row at
y = 106 um and one at (153, 87).

=========  ======  ============================  ===============  ==========  ========================================
Element    Kind    Spare                         Place (um)       Out wire    Function
=========  ======  ============================  ===============  ==========  ========================================
eco_f1     flop    ``spare_153_106_cfgflop0``    151.71, 106.78   (chain)     ``u_regs.status_q[5]`` on cfg_clk
eco_g1     INV     ``spare_153_106_inv1``        152.63, 107.06   1.4 um      old D of ``r_data_q[0]`` inverted
eco_g2     AOI21   ``spare_153_106_aoi0``        153.01, 105.97   12.5 um     new D of ``r_data_q[0]``
eco_g3     INV     ``spare_153_106_inv0``        152.47, 107.06   1.0 um      old D of ``r_data_q[1]`` inverted
eco_g4     NAND2   ``spare_153_106_nand0``       152.06, 106.52   0.4 um      ID read decode
eco_g5     NAND2   ``spare_153_106_nand1``       152.17, 106.25   14.7 um     new D of ``r_data_q[1]``
eco_g6     INV     ``spare_171_106_inv0``        170.88, 106.52   17.6 um     old D of ``r_data_q[5]`` inverted
eco_g7     NAND2   ``spare_171_106_nand0``       170.05, 106.52   16.3 um     STATUS read decode
eco_g8     OAI21   ``spare_153_106_oai0``        153.98, 106.25   14.5 um     new D of ``r_data_q[5]`` (OUT_STALL)
eco_g9     INV     ``spare_135_106_inv0``        135.46, 106.25   0.5 um      OUT_STALL inverted
eco_g10    OAI21   ``spare_135_106_oai0``        135.62, 106.52   0.1 um      OUT_STALL held unless cleared
eco_g11    AOI21   ``spare_153_87_aoi0``         153.76, 87.89    36.5 um     OUT_STALL set by a stall count
eco_g12    AOI21   ``spare_135_106_aoi0``        135.89, 106.52   16.5 um     cfg reset, to the flop's D
=========  ======  ============================  ===============  ==========  ========================================

No tie cell or XOR was needed. The spare flop keeps its place in chain 15.
The placement step put each element 6 to 21 um from the mean of the pins it
connects. The 941 ps ECO used the same islands but for ``spare_153_87``, and
an AOI21/OAI21/NOR2 mix for OUT_STALL in place of this INV/OAI21/AOI21 one.

.. image:: ../doc/images/tnr_1250_eco1-spares.png
   :width: 100%

The picture (``make GRADE=1250 ECO=1 spare-picture``) marks the islands in
orange, the cfg_clk flops in purple and the 13 spares that the ECO took in
green, near the top edge between x = 135 and 171 um.

Nets and layers
---------------

The final DEF differs from the base's in 29 nets: 12 new gate outputs, 12
base nets that gained a spare input or lost a D pin, the spare flop's QN net
in chain 15 (``scan_chain15_336``, 20.0 um) and four islands' tie-low nets.
The longest wires are ``eco_net_eco_g11`` (36.5 um, from the island at
y = 87 um), ``_16828_`` (25.7 um), ``_15861_`` (24.0 um) and ``_15843_``
(22.1 um). Wires by layer: 155 segments on M2, 112 on M3, 41 on M4 and 11 on
M5, with 138 V1, 141 V2, 59 V3 and 22 V4 vias. M6 to M9 are as in the base,
which the frozen check holds. Sign-off counts 29 nets rerouted, the goal.

Repair step
-----------

The repair step timed the spliced DEF with the ECO's own extraction and
changed nothing:

::

    repair slow setup: worst slack through the ECO's cells +909.9 ps, through its nets +356.5 ps, 0 paths below zero, nothing changed
    repair fast hold: worst slack through the ECO's cells +36.7 ps, through its nets +21.7 ps, 0 paths below zero, nothing changed

The nets' figure includes base paths through the 12 reused base nets. With
the hold uncertainty raised by 60 ps on a copy (``eco-repair-case``), 13 of
the ECO's hold paths fell below zero (worst -38.3 ps). The step then used 20
spares (buffers and inverter pairs of nine islands), routed 37 nets clean
and left none of the ECO's paths below zero (+7.3 ps through its cells). The
24,928 other endpoints below zero in that case were left alone.

Timing and power
----------------

Sign-off's figures equal the base's:

==========================  ==========  ==============
Figure                      Base        ECO 1, grade
==========================  ==========  ==============
setup at SS, func           +13.5 ps    +13.5 ps
hold at FF, func            +13.3 ps    +13.3 ps
setup at SS, shift          +207.0 ps   +207.0 ps
power at TT                 48.150 mW   48.150 mW
static IR drop, worst rail  0.58%       0.58%
placed cells                42,961      42,961
==========================  ==========  ==============

The five worst setup paths at SS and hold paths at FF (``make GRADE=1250
paths`` and ``make GRADE=1250 ECO=1 paths``, with each level's sign-off
parasitics) are the same paths with the same slack, path by path:

=========  ========  ========  ===================================================================
Check      Base      ECO 1     Path
=========  ========  ========  ===================================================================
setup, SS  +13.5     +13.5     ``u_chroma.correct_base[0]`` to ``u_chroma.chroma_diff[7]``
setup, SS  +16.9     +16.9     ``u_chroma.correct_amount[11]`` to ``u_chroma.chroma_diff[16]``
setup, SS  +20.1     +20.1     ``u_select.patch_zero[96]`` to ``u_sad.zero_row_sum[3][8]``
setup, SS  +26.1     +26.1     ``u_select.patch_vec[80]`` to ``u_sad.vec_row_sum[2][8]``
setup, SS  +26.6     +26.6     ``u_select.patch_zero[88]`` to ``u_sad.zero_row_sum[2][8]``
hold, FF   +13.3     +13.3     ``u_blend.pick_diff[19]`` to ``u_blend.pick_ref[17]``
hold, FF   +13.4     +13.4     ``u_rows.g_loading[2].vector_stored[51]`` to ``[35]``
hold, FF   +13.4     +13.4     ``u_seq.table_curve[19]`` to ``u_seq.table_curve[119]``
hold, FF   +13.4     +13.4     ``u_rows.g_loading[1].cur_stored[18]`` to ``[34]``
hold, FF   +13.4     +13.4     ``u_alpha.alpha_table[48]`` to ``u_alpha.alpha_table[6]``
=========  ========  ========  ===================================================================

Paths through the ECO's cells, with sign-off's parasitics (``make GRADE=1250
ECO=1 eco-paths``):

=========  ==========  =====  ======================================================
Check      Slack       Depth  Path
=========  ==========  =====  ======================================================
setup, SS  +909.9      13     ``u_axil.ar_addr_q[10]`` to ``u_axil.r_data_q[5]``
setup, SS  +1,018.6    11     ``u_axil.ar_addr_q[7]`` to ``u_axil.r_data_q[0]``
setup, SS  +1,066.4    10     ``u_axil.ar_addr_q[11]`` to ``u_axil.r_data_q[1]``
setup, SS  +1,148.6    6      ``u_axil.aw_addr_q[8]`` to the OUT_STALL flop
setup, SS  +1,423.7    1      the OUT_STALL flop to ``u_regs.count_q[49]``
hold, FF   +36.7       1      the OUT_STALL flop to ``u_axil.r_data_q[5]``
hold, FF   +42.2       1      the OUT_STALL flop to ``u_regs.count_q[49]`` (chain)
hold, FF   +43.4       2      ``u_axil.w_data_q[5]`` to the OUT_STALL flop
hold, FF   +54.2       4      ``u_axil.r_data_q[1]`` to itself
hold, FF   +54.9       4      ``u_axil.r_data_q[0]`` to itself
=========  ==========  =====  ======================================================

The repair step's own extraction read the same worst slacks through the
ECO's cells (+909.9 and +36.7 ps).

Bench, coverage and mutants
---------------------------

On the patched sources at 800 ps sign-off's bench passes 16 of 16, mutants
30 of 30 and 17 of 20 (the three proven survivors), and gate-level
simulation 24 of 24. ``make GRADE=1250 ECO=1 eco-bench-base`` runs the
patched bench on the base's RTL at 800 ps, and the same 7 of 12 runs fail as
at 941 ps (backpressure, reset_core, reset_cfg, reset_both, reset_cross,
registers, release), each on ID or STATUS.

The coverage build fails ``test=reset_core`` at 1238.800 ns, beat 11, as the
grade's does. ``tests/coverage_probe/run_probe.sh`` (``make GRADE=1250 ECO=1
coverage-probe``) rebuilt copies of both coverage builds with a probe bound
into the bench. Both print the same lines around the failing beat:

::

    patched sources, 0.8 ns                            patched sources, 0.941 ns
    N 1547 t=1237600 rstn=1 ov=1 ol=0 idx=10           N 1547 t=1455727 rstn=1 ov=1 ol=0 idx=10
    P 1547 t=1238000 rstn=1 ov=1 ol=0 ovs=1 ols=0      P 1547 t=1456198 rstn=1 ov=1 ol=0 ovs=1 ols=0
    (no falling edge at t=1238400)                     N 1548 t=1456668 rstn=1 ov=1 ol=1 idx=11
    R 1548 t=1238400 rstn=0 clk=0                      R 1548 t=1456669 rstn=0 clk=0
    P 1548 t=1238800 rstn=0 ov=1 ol=1 ovs=1 ols=0      P 1548 t=1457139 rstn=0 ov=1 ol=1 ovs=1 ols=1

At 800 ps the bench asserts ``core_rst_n`` at the falling edge's instant, no
process waiting on that edge runs, and the bench's sampler keeps beat 10's
``out_last``. The grade's own build prints the same lines. The design's
outputs at every rising edge of the run are equal at 0.8 and 0.941 ns (3,973
edges). The cause is the grade's, so the level's coverage item is a
``tool:`` row in ``signoff/pending`` with the stand-in ``make GRADE=1250
ECO=1 grade-bench``, which passes on the patched sources at 800 ps in the
four-state simulator.

The probe also corrects runs/signoff-06.rst, which says that the run passes
in the same build at every other period tried. In the patched build it also
fails at 0.85, 0.9, 1.0 and 1.25 ns, and in the grade's at 0.9 and 1.0 ns,
where the reset again meets a falling edge. It passes at 0.801 and 0.941 ns,
where it does not.

Not checked
-----------

The repair step's setup rules (a spare splitting an ECO wire of 100 um or
more, or taking far pins off a reused base net) were seen to act once on a
copy of ECO 1 with cfg_clk shortened, not on the grade, and its hold estimate
leaves out the wires of the nets it has just made, so it uses more spares
than needed. The SRAM paths rest on their typical view, as in the base.
