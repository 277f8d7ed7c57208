grade-gates-01: revision 2's clock gates at 800 ps
==================================================

Revision 2 brings two kinds of clock gate that the grade had not met: a gate
ahead of each SRAM's BUFx12, hung early on the tree so that the macro pins
lead the registers, and eleven new logic gates, among them one for each half
of ``u_select``'s 960 stage-1 flops. We judged all of them on the grade's
first layout of revision 2 before any other change was considered.

The layout is ``make GRADE=1250 views`` on commit b1200d7: revision 2's RTL
synthesized at 800 ps, with the grade's own settings in
``flow/config_1250.mk`` (gates of more than 192 registers split by place, ECO
hold margin 14 ps) and every other setting revision 2's. The reports read
sign-off's parasitics of the same layout, from signoff-14.

Tree step
---------

The step took each macro gate's clock pin off the clock, split the wide
gates and hung each macro gate through a feed buffer::

    [INFO FLW-1003] u_select.g_stage1_half\[0\].u_half_gate.u_icg: 480 registers parted among 3 gates
    [INFO FLW-1003] u_select.g_stage1_half\[1\].u_half_gate.u_icg: 480 registers parted among 3 gates
    [INFO FLW-1003] u_select.u_stage2_gate.u_icg: 498 registers parted among 3 gates
    [INFO FLW-1009] Clock gates of more than 192 registers split, 30 copies added
    [INFO FLW-1004] u_buffers.u_cur.u_macro/clk clocked from clknet_1_0_0_core_clk (138.5 um): arrival 180.5, target 184.7, slew 51.3, 0 balance buffers, feed buffer 41.5 um from the pin, 6 nets early enough for 74.8 ps
    [INFO FLW-1004] u_buffers.u_win_chroma.u_macro/clk clocked from clknet_1_0_0_core_clk (120.5 um): arrival 185.2, target 184.7, slew 53.8, 0 balance buffers, feed buffer 60.2 um from the pin, 5 nets early enough for 68.4 ps
    [INFO FLW-1004] u_buffers.u_win_even.u_macro/clk clocked from clknet_1_0_0_core_clk (120.6 um): arrival 181.9, target 184.7, slew 52.6, 0 balance buffers, feed buffer 60.3 um from the pin, 5 nets early enough for 67.2 ps
    [INFO FLW-1004] u_buffers.u_win_odd.u_macro/clk clocked from clknet_0_core_clk (82.7 um): arrival 188.0, target 184.7, slew 35.2, 3 balance buffers, feed buffer 24.8 um from the pin, 3 nets early enough for 71.7 ps
    [INFO FLW-1006] Mean arrival at slow before balance: core_clk 270.1, cfg_clk 176.6

Every macro found an early net and came within 4 ps of its target, so the
step did not fall back to leaves as it once did at 941 ps. ``u_win_odd``
hangs from the root net with three balance buffers; the other three share
one level-1 net, as in ``tnr_r2``. The split made 206 gates in all (193 in
release 1.3's grade), and each stage-1 half of ``u_select`` became three
gates of 160 registers.

Macro pins
----------

``make GRADE=1250 macro-pins``, which fails a macro with negative hold at an
input or a hold buffer on its pins, and at FF now also bounds the lag of the
pixel inputs' port registers behind the registers' mean:

::

    SS  core_clk registers: 12754, mean 260.8 ps, min 241.4, max 272.5
        core_clk port registers: 1083, mean 263.1 ps, 2.3 ps after the registers' mean
        PASS u_buffers.u_cur.u_macro: clock 186.4 ps, lead 74.4 ps; 264 inputs, hold 127.6 ps, setup 321.3 ps, 0 hold buffers at pins; gate clock 127.2 ps, enable setup 260.7 ps, hold 323.6 ps
        PASS u_buffers.u_win_chroma.u_macro: clock 188.3 ps, lead 72.5 ps; 264 inputs, hold 100.6 ps, setup 307.3 ps, 0 hold buffers at pins; gate clock 128.7 ps, enable setup 279.2 ps, hold 280.1 ps
        PASS u_buffers.u_win_even.u_macro: clock 183.6 ps, lead 77.2 ps; 264 inputs, hold 85.9 ps, setup 264.3 ps, 0 hold buffers at pins; gate clock 124.7 ps, enable setup 203.0 ps, hold 355.8 ps
        PASS u_buffers.u_win_odd.u_macro: clock 183.3 ps, lead 77.4 ps; 264 inputs, hold 116.1 ps, setup 168.0 ps, 0 hold buffers at pins; gate clock 125.1 ps, enable setup 123.3 ps, hold 407.5 ps
    FF  core_clk registers: 12754, mean 151.5 ps, min 139.0, max 159.7
        core_clk port registers: 1083, mean 153.6 ps, 2.1 ps after the registers' mean; PASS, bound 7.7 ps
        PASS u_buffers.u_cur.u_macro: clock 111.9 ps, lead 39.5 ps; 264 inputs, hold 39.2 ps, ...
        PASS u_buffers.u_win_chroma.u_macro: clock 112.2 ps, lead 39.3 ps; 264 inputs, hold 25.6 ps, ...
        PASS u_buffers.u_win_even.u_macro: clock 107.5 ps, lead 43.9 ps; 264 inputs, hold 20.7 ps, ...
        PASS u_buffers.u_win_odd.u_macro: clock 105.0 ps, lead 46.5 ps; 264 inputs, hold 37.9 ps, ...

The leads are 72 to 77 ps at SS, above the 60 ps aim, hold at every macro
input is +20.7 ps or more at FF, no hold buffer sits on a macro pin, and the
tightest gate enable has +123.3 ps of setup at SS (``u_win_odd``). The
registers' mean at FF is 151.5 ps against 147.2 ps in release 1.3's grade,
and the 1,083 port registers that capture the pixel inputs and ``out_ready``
lag it by 2.1 ps against 2.7 ps there, so the shift that the review feared
(a mean 10 to 15 ps earlier against the port registers) did not happen; it
moved 0.6 ps the other way. The bound is release 1.3's 2.7 ps plus 5 ps. With
the bound set to 1.0 ps the same report fails:

::

    core_clk port registers: 1083, mean 153.6 ps, 2.1 ps after the registers' mean; FAIL, bound 1.0 ps

Clock gates
-----------

``make GRADE=1250 clock-gates`` now also gives every gate's gating check,
setup at SS and hold at FF, and fails on a negative one:

::

    gating checks: 206 gates, worst setup slack 68.1 ps at u_port_in.u_cur_frame.g_entry[0].u_entry_gate.u_icg_part1, 0 below zero
    gating checks: 206 gates, worst hold slack 59.7 ps at u_alpha.u_alpha_gate.u_icg, 0 below zero

Release 1.3's grade, read by the same script on records-02's rebuild, gave
+52.1 ps of setup and +56.8 ps of hold over its 193 gates. At a 700 ps period
the check fails, as it must::

    [ERROR FLW-1108] 12 clock gates fail their setup check

Gated means of the four units on the select-to-blend paths, late at SS and
early at FF (ps):

==========  ==================  ==================  ==================  ==================
Unit        Rev. 2 at SS        Release 1.3 at SS   Rev. 2 at FF        Release 1.3 at FF
==========  ==================  ==================  ==================  ==================
u_select    279.3 (10 gates)    267.2 (9 gates)     139.5               132.9
u_sad       271.8               269.3               134.9               133.5
u_alpha     282.6               270.6               141.6               133.9
u_blend     273.2               275.3               135.4               136.4
==========  ==================  ==================  ==================  ==================

``u_select``'s registers now hang 7.5 ps after ``u_sad``'s at SS, where they
hung 2.1 ps before them, and ``u_alpha``'s 9.4 ps after ``u_blend``'s, where
they hung 4.7 ps before them. On the worst paths the means tell little, and
setup is +33.5 ps against +13.5 ps (signoff-14). The worst ``u_select`` to
``u_sad`` path of each layout, read by ``flow/report_paths.tcl`` with its sign-off
parasitics, runs from
``patch_cur[88]`` to ``vec_row_sum[2][8]`` in revision 2 and from
``patch_zero[96]`` to ``zero_row_sum[3][8]`` in release 1.3's grade:

=============================  ==========  ============
ps                             Rev. 2      Release 1.3
=============================  ==========  ============
launch clock                   270.9       260.2
data path                      700.6       700.4
capture clock                  233.8       225.0
reconvergence credit           22.0        13.4
library setup time             22.8        29.6
slack                          +33.5       +20.1
=============================  ==========  ============

The data path is the same to 0.2 ps and launch leads capture by 1.9 ps more,
but launch and capture share more of the tree (8.6 ps more reconvergence
credit), and the capturing flop's setup time is 6.8 ps lower. We did not
trace which tree nets the two flops now share. The gate spreads are at most
8.8 ps at SS (release 1.3: 12.2 ps).

So neither kind of gate needs an RTL stage at 800 ps, and none was
considered.

Picture
-------

The grade's routed layout is ``doc/images/tnr_1250_r2-routed.png``, drawn by
``make GRADE=1250 picture``. signoff-14 judged this same build: no input of
the layout changed between them, so no stage ran again.

Not checked
-----------

The SRAM's own paths are estimates on its typical-only view. The port
register mean includes every register reached from a pixel input through
logic, not only the entry flops, so it is a mean of 1,083 registers, of which
the worst hold paths are a few.
