eco1-01: ECO 1 in metal on the frozen base
==========================================

ECO 1 gives the cfg domain register map revision 2 (*Daffodil-TNR
interface*, section Register map): ID reads 0x544E5202, and STATUS bit 5,
OUT_STALL, is a sticky flag set when CNT_OUT_STALL takes a stall count. It was
made with ``make ECO=1 THREADS=8 signoff SIGNOFF_ARGS=--record`` at commit
e16c6f8's scripts (the stage itself at 67319af) on the base frozen at 63548bb,
and sign-off gave **SIGNOFF PASS**, 29 passed, frozen and the ECO's goals
among them (signoff-08). The stage took about 6 minutes, two thirds of it in
the two logic proofs.

How it runs
-----------

1. ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch`` are applied
   to a copy of the sources in ``build/tnr_eco1/src``, and the patched RTL is
   synthesized with the base's script.
2. The base's final DEF is rebuilt by the base's own rules and checked against
   ``eco/base.digest``: ``DIGEST PASS``. A copy with one cell moved by one
   site is refused (``make ECO=1 eco-digest-broken``).
3. ``flow/eco_logic.py`` compares every register's next state, clock-gate
   enable, SRAM input and output of the base's final netlist with the
   patched synthesis, scan_en held at 0: 14,726 common points proved equal,
   ``u_axil.r_data_q`` bits 0, 1 and 5 changed, ``u_regs.status_q[5]`` new,
   and the 114 spare flops only in the base. Each changed register's new D is
   built from its old D net and base nets proved equal to what it needs, and
   mapped onto the spare kinds. The patched base netlist is proved equal to
   the new netlist at all 14,727 points (``self-check PASS``). A patch with one
   gate's kind flipped fails that proof (``make ECO=1 eco-logic-broken``).
4. ``flow/eco_apply.tcl`` puts each element on the nearest free spare of its
   kind, ``flow/eco_route.tcl`` routes the 30 nets whose pins changed on M2 to
   M5 with every other net held as special wiring, and
   ``flow/eco_splice.py`` copies their wiring into the patched DEF.

Change cell by cell
-------------------

The patch reuses 14 base nets: the three old D nets, the read decodes of ID
and STATUS, the STATUS write-clear term, the stall counter's step and the cfg
reset. All spares come from the three islands on the row at y = 106 um next
to the register file and the AXI read register.

=========  ======  ============================  =================  ========================================
Element    Kind    Spare                         Place (um)         Function
=========  ======  ============================  =================  ========================================
eco_f1     flop    ``spare_153_106_cfgflop0``    152.69, 106.52     ``u_regs.status_q[5]`` on cfg_clk
eco_g1     INV     ``spare_153_106_inv1``        153.76, 105.97     old D of ``r_data_q[0]`` inverted
eco_g2     AOI21   ``spare_153_106_aoi0``        153.98, 105.97     new D of ``r_data_q[0]`` (ID bit 0 off)
eco_g3     INV     ``spare_153_106_inv0``        153.60, 105.97     old D of ``r_data_q[1]`` inverted
eco_g4     NAND2   ``spare_153_106_nand0``       152.23, 106.25     ID read decode
eco_g5     NAND2   ``spare_153_106_nand1``       152.01, 106.25     new D of ``r_data_q[1]`` (ID bit 1 on)
eco_g6     INV     ``spare_171_106_inv1``        170.40, 106.52     old D of ``r_data_q[5]`` inverted
eco_g7     NAND2   ``spare_171_106_nand0``       169.83, 106.52     STATUS read decode
eco_g8     OAI21   ``spare_153_106_oai0``        153.33, 106.78     new D of ``r_data_q[5]`` (OUT_STALL read)
eco_g9     AOI21   ``spare_135_106_aoi0``        135.35, 106.78     OUT_STALL: held unless cleared
eco_g10    OAI21   ``spare_171_106_oai0``        171.85, 106.52     OUT_STALL: stall count taken
eco_g11    NOR2    ``spare_135_106_nor1``        135.49, 105.70     OUT_STALL: set and hold combined
eco_g12    NOR2    ``spare_135_106_nor0``        133.81, 106.25     OUT_STALL: cfg reset, to the flop's D
=========  ======  ============================  =================  ========================================

No tie cell was needed, no XOR was used, and the spare flop stays at its place
in chain 15. The placement step put each element 8 to 18 um from the mean of
the pins it connects.

.. image:: ../doc/images/tnr_eco1-spares.png
   :width: 100%

The picture (``make ECO=1 spare-picture``) marks the islands in orange, the
cfg_clk flops in purple and the 13 spares that the ECO took in green, on the
row at the top between x = 133 and 172 um.

Nets and layers
---------------

The final DEF differs from the base's in 30 nets and nothing else: the
components, pins and special nets are the same lines. 12 nets are new (the
gates' outputs), 14 are base nets that gained a spare input or, for the three
old D nets, lost the register's D pin, one is the spare flop's QN net in its
chain, and three are the islands' tie-low nets that lost inputs. Their wiring:

====================================  ==========  ===================================================
Net                                   Length      Connects
====================================  ==========  ===================================================
``eco_net_eco_g10``                   37.7 um     stall step to the OUT_STALL logic, across two islands
``_16842_`` (base)                    39.2 um     write-clear term, now also to ``eco_g9``
``_15866_`` (base)                    22.1 um     read decode, now also to ``eco_g4`` and ``eco_g7``
``eco_net_eco_g12``                   19.9 um     OUT_STALL D to the spare flop
others (26 nets)                      0.1-19.8    
====================================  ==========  ===================================================

Wires by layer: 115 segments on M2, 103 on M3, 49 on M4 and 9 on M5, with 110
V1, 105 V2, 80 V3 and 17 V4 vias. M6 to M9 and their vias are as in the base,
which sign-off's frozen check holds (``layers``). The base has no metal fill,
so none was redone. Sign-off's wire total rose by 336 um (362,988 to
363,324 um) and M5 fell by 1 um where old wires of the D nets were removed.

Timing and power
----------------

Sign-off's slacks are unchanged at SS and lower by 0.5 ps at FF:

==========================  ==========  ==========
Figure                      Base        ECO 1
==========================  ==========  ==========
setup at SS, func           +51.4 ps    +51.4 ps
hold at FF, func            +10.4 ps    +9.9 ps
power at TT                 40.679 mW   40.679 mW
cfg_clk mean at SS          278.58 ps   278.72 ps
wire                        362,988 um  363,324 um
==========================  ==========  ==========

The worst hold path is the same in both, ``axi_araddr[6]`` into
``u_axil.ar_addr_q[6]``, and lost 0.5 ps: its launch, the input delay that
the constraints compute from clock arrivals, came 0.5 ps earlier. The cfg_clk
registers' mean arrival moved by 0.14 ps at SS and 0.06 ps at FF; we did not
trace which arrival moved the input delay by more. The five worst setup and
hold paths of the block (``make paths`` and ``make ECO=1 paths``) are the same
paths with the same slack, but for that 0.5 ps.

Paths through the ECO's cells, with sign-off's parasitics (``make ECO=1
eco-paths``):

=========  ==========  =====  ======================================================
Check      Slack       Depth  Path
=========  ==========  =====  ======================================================
setup, SS  +1,217.1    13     ``u_axil.ar_addr_q[8]`` to ``u_axil.r_data_q[5]``
setup, SS  +1,302.8    12     ``u_axil.ar_addr_q[4]`` to ``u_axil.r_data_q[1]``
setup, SS  +1,308.5    11     ``u_axil.ar_addr_q[7]`` to ``u_axil.r_data_q[0]``
setup, SS  +1,347.6    6      ``u_regs.event_sample_q[8]`` to the OUT_STALL flop
setup, SS  +1,733.0    0      the OUT_STALL flop to ``u_regs.count_q[113]`` (chain)
hold, FF   +25.8       0      the OUT_STALL flop to ``u_regs.count_q[113]`` (chain)
hold, FF   +36.3       1      the OUT_STALL flop to ``u_axil.r_data_q[5]``
hold, FF   +50.5       2      ``u_axil.ar_addr_q[2]`` to ``u_axil.r_data_q[0]``
hold, FF   +57.2       4      ``u_axil.r_data_q[1]`` to itself
hold, FF   +63.8       4      ``u_axil.w_data_q[5]`` to the OUT_STALL flop
=========  ==========  =====  ======================================================

No path needed hold or slew repair, so no spare buffer was used for it, and
sign-off's electrical check found no slew, capacitance or fanout violation.
The stage has no repair step of its own; an ECO that needs one must add it
on spares.

Bench
-----

The bench patch was written from the revised interface document apart from the
RTL patch. It adds no run and keeps every check: ID 0x544E5202 in the runs
that read it, STATUS compared on six bits and cleared with 0x3F, OUT_STALL set
exactly at the edge where CNT_OUT_STALL counts a stall (56 cases of one access
moved across that edge, a clear meeting the set among them), cleared only by
a 1 under byte strobe 0, kept over core resets, not set by a stall that a core
reset loses, and cleared by the cfg reset. Simulated cycles rose by 7.7%.
On the patched RTL sign-off's bench passes 16 of 16, coverage is 99.8% of
lines and 99.2% of branches, and mutants 30 of 30 and 17 of 20 (the same
three proven survivors, 98, 99 and 109). ``make ECO=1 eco-bench-base`` runs
the patched bench on the base's RTL, and 7 of the 12 runs fail:

==============  ==================================================================
Run             First error
==============  ==================================================================
backpressure    ``backpressure STATUS: read 004 gave 00000000 ..., expected 00000020``
reset_core      ``STATUS.OUT_STALL kept over the core resets: ... gave 00000008 ..., expected 00000028``
reset_cfg       ``first access after the minimum cfg reset: read 000 gave 544e5201 ..., expected 544e5202``
reset_both      ``first access after both resets: read 000 gave 544e5201 ..., expected 544e5202``
reset_cross     ``event core phase 0 offset -5 STATUS: read 004 gave 00000008 ..., expected 00000028``
registers       ``ID: read 000 gave 544e5201 ..., expected 544e5202``
release         ``release STATUS: read 004 gave 00000000 ..., expected 00000020``
==============  ==================================================================

workload, vectors and history, commit, framing and random pass on the base:
they read no ID and end with no stall counted.

Equivalence
-----------

Sign-off's rtl check compares the final netlist with the patched RTL and
passes, pairing the spare flop with ``u_regs.status_q[5]`` by itself. Its
equiv check first compared the final netlist with the patched RTL's own
synthesis and stayed undecided on ``u_alpha.index[0]`` after 414 s, and with
four times the patience too: that synthesis restructures logic the patch does
not touch. ``files.synth`` is therefore the base's synthesis with the same
change, which the logic step proves equal to the patched synthesis at every
point, and equiv passes 6 of 6 in 28 s. A first patch held scan_mode at 0 in
its proofs and reused a net that equals the cfg reset only then; sign-off,
which holds scan_en alone, found ``status_q[5]`` different. The logic step
now holds scan_en alone (commit dbd9180).

Not checked
-----------

The ECO's timing of the paths into the SRAMs rests on their typical view, as
in the base. The bench's sweep of the counting edge checks that OUT_STALL and
the counter step at the same edge, not the edge's absolute place: Verilator
numbers the bench's cycle one higher in its access tasks than the four-state
simulator does.
