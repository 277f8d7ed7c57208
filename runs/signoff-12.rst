signoff-12: revision 2 signed off
==================================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` on the working tree of
534b4da (RTL with ECO 1, the macro clock gates and the logic's power
changes, and the tree step with feed and balance buffers) built ``tnr_r2``
from synthesis to the routed GDS and its views, ran sign-off and our own
checks, and wrote the level's rows of ``runs/signoff.csv``. It took 25
minutes.

::

    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 98 (control): rtl/tnr_buffers.sv:612: 'access_valid == 4'd0' stuck at 1, ...
            note: survivor 107 (control): rtl/tnr_chroma.sv:173: u_chroma.wait_valid stuck at 1 in ...
    PASS  goals        5 of 5 items passed
    PASS  faults       12 of 12 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=32.255 period_ns=0.941 setup_slack_ns=0.05134 hold_slack_ns=0.011448 ...
             logic_power_mw=16.205
    SIGNOFF PASS tnr_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Our own checks on the final layout passed:

::

    scan shift PASSED: 16 chains
    reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
    PASS utilization 53.33 % (limit 60.00 %)
    PASS slvt_share 1.66 % (limit 25.00 %)
    PASS clock core_clk: 12756 registers, insertion mean 259.5 min 247.0 max 277.0 ps
    PASS islands: 57 of 57 hold 14 cells
    PASS island distance: 13.7 um at most from a cell to an island, at _36203_ (limit 15.0)
    PASS spare flop clocks: 114 flops on cfg_clk 15, core_clk 99
    ABSTRACT PASS build/tnr_r2/views/tnr_r2.lef against eco/tnr_r13_pins.txt: outline and 955 pins match

After the run, ``make macro-pins`` passed all four SRAMs at SS and FF with the
figures of macro-clock-01, ``make freeze-record`` wrote the tape-out record
``eco/tnr_r2.digest`` (117,821 components, 44,962 nets), and ``make
views-readback`` read the views back.

Against release 1.2's base
--------------------------

The five worst paths of each check, read with each layout's sign-off
parasitics (``make paths``):

==================================================================  ========  ========
Setup at SS, start to end                                           rev. 2    1.2 base
==================================================================  ========  ========
``u_select.patch_zero[16]`` to ``u_sad.zero_row_sum[0][8]``         +51.3
``u_select.patch_cur[96]`` to ``u_sad.zero_row_sum[3][8]``          +53.8
``u_chroma.correct_base[0]`` to ``u_chroma.chroma_diff[7]``         +54.0
``u_select.patch_cur[88]`` to ``u_sad.vec_row_sum[2][8]``           +54.9
``u_chroma.gain[1]`` to ``u_chroma.correct_amount[9]``              +55.9
``u_select.patch_cur[0]`` to ``u_sad.zero_row_sum[0][8]``                     +51.4
``u_alpha.alpha_luma[1]`` to ``u_blend.weigh_product[61]``                    +54.8
``u_select.patch_vec[8]`` to ``u_sad.vec_row_sum[0][8]``                      +55.3
``u_select.patch_cur[104]`` to ``u_sad.vec_row_sum[3][8]``                    +59.5
``u_select.patch_cur[64]`` to ``u_sad.vec_row_sum[2][8]``                     +62.3
==================================================================  ========  ========

==================================================================  ========  ========
Hold at FF, start to end                                            rev. 2    1.2 base
==================================================================  ========  ========
``u_select.patch_vec[16]`` to ``u_select.patch_vec[18]``            +11.4
``u_select.patch_cur[56]`` to ``u_select.patch_zero[57]``           +11.5
``u_out_pack.skid_data[131]`` to ``skid_data[129]``                 +11.6
``u_select.patch_cur[32]`` to ``u_select.patch_zero[32]``           +11.6
``g_stage1_half[0].cur[57]`` to ``g_stage1_half[0].cur[106]``       +11.6
``axi_araddr[6]`` to ``u_axil.ar_addr_q[6]``                                  +10.4
``axi_araddr[5]`` to ``u_axil.ar_addr_q[5]``                                  +10.8
``spare_99_49_flop1`` to ``spare_99_49_flop0``                                +11.3
``u_select.patch_cur[8]`` to ``u_select.patch_vec[9]``                        +11.3
``spare_81_87_flop0`` to ``spare_81_87_flop1``                                +11.3
==================================================================  ========  ========

Setup is limited by the same paths, ``u_select`` into the ``u_sad`` row sums,
with 0.1 ps less. Each revision 2 path launches about 30 ps earlier (the
tree is shorter, 259.5 ps mean insertion at SS against 273.7) and captures
about 30 ps earlier, so nothing moved on the way. Hold is 1 ps better; the
worst are scan-in paths between neighbouring flops, each at the hold
repair's margin, and the ``axi_araddr`` inputs no longer lead. No figure was
lost, so there is no loss to explain.

The record check could not compare (the level had no row before), so the
release run signoff-13 holds a clean checkout to these rows.
