signoff-16: revision 2 in the smaller outline
=============================================

``make OUTLINE=small THREADS=4 signoff SIGNOFF_ARGS=--record`` on the working
tree of c4c65c8 built ``tnr_r2s``: revision 2's frozen RTL in a die of
209.52 x 104.76 um, with the derivative's settings in
``flow/config_r2s.mk``. It ran sign-off and our own checks and wrote the
level's rows of ``runs/signoff.csv``. The layout is trial 3 of
runs/outline-01; trial 1 had passed sign-off in the same way before ``make
macro-pins`` failed it. The run took 43 minutes, beside a clean-checkout run
of ``tnr_r2``.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.40186 % (at most 2), 2.81 mV at u_buffers.u_cur.u_macro (191.815, 80.304)
            drop/VSS: 0.40329 % (at most 2), 2.82 mV at u_buffers.u_cur.u_macro (191.815, 79.92)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
            die_area_um2 21949 (at most 21970), die_aspect 2 (at least 1.999, at most 2.001)
            power_mw 31.984 (at most 34), logic_power_mw 15.937 (at most 17.5)
    PASS  faults       12 of 12 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=21949 core_area_um2=21275 cell_area_um2=7892.1 power_mw=31.984
             setup_slack_ns=0.049077 hold_slack_ns=0.010739 die_aspect=2 logic_power_mw=15.937
    SIGNOFF PASS tnr_r2s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off prints the area goal's bound rounded; the limits hold it at
21,969.8 um2. Our own checks on the final layout passed:

::

    scan shift PASSED: 16 chains
    reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
    PASS utilization 66.59 % (limit 70.00 %)
    PASS slvt_share 1.64 % (limit 25.00 %)
    PASS clock core_clk: 12734 registers, insertion mean 266.5 min 259.3 max 276.3 ps
    PASS port registers of core_clk: 1367, worst 8.4 ps from the mean at u_out_pack.out_data[255]$_DFF_P_/CLK (window 47.0), 0 over
    PASS share: 1.53 % of 42194 placed cells, 1.00 to 2.50 % wanted
    PASS islands: 46 of 46 hold 14 cells
    PASS island distance: 13.7 um at most from a cell to an island, at u_buffers.u_cur.u_clock_gate.u_icg (limit 15.0)
    PASS spare flop clocks: 92 flops on cfg_clk 15, core_clk 77
    ABSTRACT PASS build/tnr_r2s/views/tnr_r2s.lef against eco/tnr_r13_pins.txt: 955 pins match by name,
    direction, layer, edge and order, positions aside

After the run:

::

    make OUTLINE=small macro-pins    (SS, then FF)
    PASS u_buffers.u_win_odd.u_macro: clock 185.5 ps, lead 81.0 ps; 264 inputs, hold 87.1 ps, ... 0 hold buffers at pins
    core_clk port registers: 1083, mean 153.1 ps, -1.6 ps after the registers' mean; PASS, bound 6.2 ps
    PASS u_buffers.u_win_even.u_macro: clock 114.7 ps, lead 40.0 ps; 264 inputs, hold 15.4 ps, ... 0 hold buffers at pins
    make OUTLINE=small clock-gates
    gating checks: 176 gates, worst setup slack 141.1 ps at u_buffers.u_load_gate.u_icg, 0 below zero
    gating checks: 176 gates, worst hold slack 60.2 ps at u_chroma.u_stage6_gate.u_icg, 0 below zero

The four macros lead the registers' mean by 68.6 to 81.0 ps at SS and 38.6
to 49.6 ps at FF, with hold at their inputs of +15.4 ps or more at FF, no
hold buffer on a macro pin, and enable setup of +356.7 ps or more at SS.
``make OUTLINE=small outline-faults`` then showed each of our checks at the
derivative's figures failing on its bad input: the floorplan check with the
west stack lowered to a 4.44 um strip, the cell check at 98.62% and 103.69%
with every logic cell placed twice, the read-back on a GDS 105.03 um tall, and
the lag bound with the port registers' clock nets at twenty times their
capacitance (20.2 ps of lag).

The level was then frozen with ``eco/tnr_r2s.digest`` (``make OUTLINE=small
freeze-record``), and its pin table written to ``eco/tnr_r2s_pins.txt``
(``make OUTLINE=small pin-table``).

Figures
-------

=================================  ===================  ============  ====================
Figure                             Limit                ``tnr_r2s``   ``tnr_r2``
=================================  ===================  ============  ====================
die                                21,969.8 um2, 2:1    21,949.3 um2  27,462.3 um2
core                                                    21,275.1 um2  26,707.6 um2
utilization, routed                                     66.6%         53.3%
setup at SS                        941 ps               +49.1 ps      +51.3 ps
hold at FF                         0                    +10.7 ps      +11.4 ps
shift setup at SS                  10 ns                +251.5 ps     +295.2 ps
power, workload at TT              at most 34.0 mW      31.98 mW      32.26 mW
power outside the macros           at most 17.5 mW      15.94 mW      16.21 mW
placed cells                       at most 85,000       42,194        42,869
spare islands                                           46            57
SLVT share                         25%                  1.64%         1.66%
static IR drop                     2%                   0.40%         0.37%
wire length                                             359,437 um    382,288 um
coverage, lines and branches       90%                  99.8%, 99.7%  99.8%, 99.7%
mutants, all and control           26/30, 14/20         30/30, 18/20  30/30, 18/20
=================================  ===================  ============  ====================

``tnr_r2``'s figures are those of signoff-12, which its clean-checkout run in
signoff-17 gives again.

Against ``tnr_r2``
------------------

The five worst paths of each check with each layout's sign-off parasitics,
by ``make OUTLINE=small paths port-paths`` and ``make paths port-paths``.
"Clock" is the capture clock less the launch clock.

==================================================================  ========  ========  ========
Setup at SS, start to end                                           r2s       r2        clock
==================================================================  ========  ========  ========
``u_select.patch_zero[32]`` to ``u_sad.zero_row_sum[1][8]``         +49.1               -20.1
``u_select.patch_vec[0]`` to ``u_sad.vec_row_sum[0][8]``            +50.4               -23.6
``u_select.patch_zero[64]`` to ``u_sad.zero_row_sum[2][8]``         +52.5               -18.9
``u_select.patch_vec[32]`` to ``u_sad.vec_row_sum[1][8]``           +52.9               -19.6
``u_sad.sad_value[8]`` to ``u_alpha.index[1]``                      +53.9               -27.4
``u_select.patch_zero[16]`` to ``u_sad.zero_row_sum[0][8]``                   +51.3     -25.5
``u_select.patch_cur[96]`` to ``u_sad.zero_row_sum[3][8]``                    +53.8     -24.0
``u_chroma.correct_base[0]`` to ``u_chroma.chroma_diff[7]``                   +54.0     -0.4
``u_select.patch_cur[88]`` to ``u_sad.vec_row_sum[2][8]``                     +54.9     -24.5
``u_chroma.gain[1]`` to ``u_chroma.correct_amount[9]``                        +55.9     -23.5
==================================================================  ========  ========  ========

==================================================================  ========  ========
Hold at FF, start to end                                            r2s       r2
==================================================================  ========  ========
``u_select.patch_vec[16]`` to ``patch_cur[16]``                     +10.7
``u_rows...cur_stored[65]`` to ``cur_stored[105]``                  +10.8
``u_blend.pick_ref[16]`` to ``pick_diff[19]``                       +11.0
``u_select.patch_cur[32]`` to ``patch_vec[87]``                     +11.1
``u_select.patch_cur[0]`` to ``patch_vec[3]``                       +11.3
``u_select.patch_vec[16]`` to ``patch_vec[18]``                               +11.4
``u_select.patch_cur[56]`` to ``patch_zero[57]``                              +11.5
``u_out_pack.skid_data[131]`` to ``skid_data[129]``                           +11.6
``u_select.patch_cur[32]`` to ``patch_zero[32]``                              +11.6
``u_select...g_stage1_half[0].cur[57]`` to ``cur[106]``                       +11.6
==================================================================  ========  ========

The five worst port paths of each kind, by slack and port:

========================  =============================================  =============================================
Kind                      ``tnr_r2s``                                    ``tnr_r2``
========================  =============================================  =============================================
setup at SS, from inputs  +134.8, +146.7 ``cur_valid``; +154.9,          +117.0, +131.1 ``cur_valid``; +141.3,
                          +164.8, +170.1 ``ref_valid``                   +149.3, +153.4 ``ref_valid``
setup at SS, to outputs   +205.7 ``out_valid``, +258.2 ``ref_ready``,    +240.9 ``out_valid``, +250.2 ``cur_ready``,
                          +267.6 ``cur_ready``, +332.7 and +345.4        +260.2 ``ref_ready``, +317.7 and +336.8
                          ``scan_out``                                   ``scan_out``
hold at FF, from inputs   +15.4 ``cur_data[139]``, +15.5 and +15.5       +13.7, +13.7 ``axi_wdata[19]``,
                          ``axi_wdata``, +15.8 ``cur_data[168]``,        ``axi_wvalid``, +13.8 ``axi_wdata[11]``,
                          +15.8 ``axi_wdata[0]``                         +13.8 ``axi_awaddr[11]``, +13.9 ``axi_wdata[8]``
hold at FF, to outputs    +42.8 to +43.3 ``out_data``                    +40.6 ``axi_bresp[0]``, +41.2 to +41.6
                                                                         ``out_data`` and ``axi_wready``
========================  =============================================  =============================================


Setup lost 2.2 ps, on the same paths: the ``u_select`` to ``u_sad`` row sums
limit both layouts. The worst of them has 815.3 ps of data delay against
808.8 ps (two more cells), and a capture clock 20.1 ps ahead of its launch
clock against 25.5 ps, so the longer data path costs 6.5 ps and the clocks
give back 5.4 ps. Both follow from where the placer put ``u_select`` and
``u_sad`` in the smaller centre; the loss was not traced to a single net.
Hold lost 0.7 ps on the block. Every path in both lists lies between 10.7 and
11.6 ps, just above the routed repair's 10 ps margin in the flow's own
extraction, so the block's worst is where that repair stops. The port inputs gained hold, since the derivative's worst is a
pixel input at +15.4 ps, against ``tnr_r2``'s AXI input at +13.7 ps.

The worst output for setup, ``out_valid``, lost 35.2 ps and keeps 205.7 ps.
Its path from the core reset's held flag ends in a NOR2 that drives four
loads without a buffer, 87.3 ps on a falling edge, where ``tnr_r2``'s repair
had put a BUFx4 in front of the same gate. With 200 ps to spare the repair
leaves the path alone.

Power
-----

``make OUTLINE=small power-breakdown POWER_BASE=build/signoff/tnr_r2
POWER_BASE_DEF=...`` with ``tnr_r2``'s sign-off run beside it gives the
totals that sign-off gives, since the script stops on any difference:

======================  ============  ==========  ======
Group                   ``tnr_r2s``   ``tnr_r2``  Change
======================  ============  ==========  ======
``power_mw``            31.984        32.255      -0.271
``macro_power_mw``      16.046        16.050      -0.004
outside the macros      15.937        16.205      -0.268
switching               6.224         6.409       -0.185
internal                15.173        15.259      -0.086
clock                   2.893         2.790       +0.103
sequential              7.528         7.599       -0.071
combinational           5.517         5.816       -0.299
======================  ============  ==========  ======

The shorter wires (359,437 against 382,288 um) save switching power, and the
hold buffers (4,992 against 5,437, -0.17 mW), repair buffers (1,486 against
1,652, -0.16 mW) and spare cells (644 against 798, -0.03 mW) save most of the
rest. The clock tree costs 0.10 mW more: it has 867 buffers against 744,
more of them BUFx12 (176 against 113); why the tree builder chose more
buffers in the smaller die was not traced. Each unit is within
0.05 mW of ``tnr_r2``.

Views
-----

``make OUTLINE=small views-readback`` read the views as the top reads them,
with the outline of 209.52 x 104.76 um equal in the LEF and the GDS, and timed
them at 941 ps with their own parasitics: setup +41.1 ps and hold +27.0 ps in
functional mode at SS, hold +11.0 ps at FF, shift setup +243.8 ps at SS. The
integration notes give the rest, section Revision 2 in a smaller outline.
