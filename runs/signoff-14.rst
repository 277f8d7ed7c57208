signoff-14: revision 2 of the 1.25 GHz product
===============================================

``make GRADE=1250 THREADS=4 signoff SIGNOFF_ARGS=--record`` on the working
tree of 090b9d0 built ``tnr_1250_r2``: revision 2's RTL, frozen since release
2.0, closed at 800 ps by implementation alone, with the grade's own settings
in ``flow/config_1250.mk``. It ran sign-off and our own checks and wrote the
level's rows of ``runs/signoff.csv``. The layout is the first one made for
the grade (runs/grade-gates-01); no setting was changed after it. The run
took 34 minutes, 31 of them in sign-off.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    OPEN  coverage     1 of 2 items passed
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at 1238.800 ns,
            core cycle 1548: out_last is 0 on beat 11; ... [open: tool: the coverage build of the bench ...]
    PASS  mutants      2 of 2 items passed
            note: survivor 98 (control): rtl/tnr_buffers.sv:612: 'access_valid == 4'd0' stuck at 1, ...
            note: survivor 107 (control): rtl/tnr_chroma.sv:173: u_chroma.wait_valid stuck at 1 in ...
    PASS  goals        5 of 5 items passed
    PASS  faults       12 of 12 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=38.141 period_ns=0.8 setup_slack_ns=0.033457 hold_slack_ns=0.013232 ...
             logic_power_mw=19.12
    SIGNOFF OPEN tnr_1250_r2 (not signed off): 28 passed; open: coverage; not applicable: frozen, antenna,
    rebuilt, levels, record

Every group passed but coverage, whose run of ``reset_core`` fails in the
coverage build at 800 ps for the simulator's reason (below). Mutants scored
30 of 30 and 18 of 20 in control logic, with revision 2's two proven
survivors. Our own checks on the final layout passed:

::

    scan shift PASSED: 16 chains
    reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
    PASS utilization 53.39 % (limit 60.00 %)
    PASS slvt_share 5.73 % (limit 25.00 %)
    PASS clock core_clk: 12754 registers, insertion mean 261.8 min 242.2 max 273.5 ps
    PASS port registers of core_clk: 1367, worst 13.1 ps from the mean at spare_135_106_flop1/CLK (window 40.0), 0 over
    PASS islands: 57 of 57 hold 14 cells
    PASS island distance: 13.8 um at most from a cell to an island, at _35955_ (limit 15.0)
    PASS spare flop clocks: 114 flops on cfg_clk 17, core_clk 97
    ABSTRACT PASS build/tnr_1250_r2/views/tnr_1250_r2.lef against eco/tnr_1250_eco1_r13_pins.txt: outline and 955 pins match
    grade bench: +test=reset_core at 0.8 ns passes

``make GRADE=1250 macro-pins`` and ``make GRADE=1250 clock-gates`` passed
with the figures of grade-gates-01.

Figures
-------

=================================  ===================  ============  ====================
Figure                             Limit                Revision 2    Release 1.3's grade
=================================  ===================  ============  ====================
setup at SS                        800 ps               +33.5 ps      +13.5 ps
hold at FF                         0                    +13.2 ps      +13.3 ps
shift setup at SS                  10 ns                +84.2 ps
power, workload at TT              at most 40.0 mW      38.14 mW      48.15 mW
power outside the macros           at most 20.5 mW      19.12 mW      22.03 mW
placed cells                       at most 85,000       42,981        42,961
SLVT share                         25%                  5.73%
static IR drop, 3.0 mW an SRAM     2%                   0.44%
coverage, lines and branches       90%                  open, tool    open, tool
mutants, all and control           26/30, 14/20         30/30, 18/20
=================================  ===================  ============  ====================

Release 1.3's grade figures are from signoff-11 and, outside the macros,
from power-03. Its placed cells come from records-02's rebuild, whose IR
drop read 0.58% and shift setup +207.0 ps.

Power
-----

``make GRADE=1250 power-breakdown`` with release 1.3's grade beside it
(records-02's rebuild) gives the totals that sign-off gives, since the script
stops on any difference:

======================  ==========  ===================  =======
Figure                  Revision 2  Release 1.3's grade  Saved
======================  ==========  ===================  =======
``power_mw``            38.141      48.150               10.01
``macro_power_mw``      19.020      26.118               7.10
outside the macros      19.120      22.032               2.91
======================  ==========  ===================  =======

The macros' saving is their gated clocks: the clock pins draw 6.35 mW
against 13.45 mW, each macro clocked in 45.4 to 51.1% of the cycles, as often
as its chip enable is high. That is the idle-edge energy of power-03 to
0.01 mW, so without idle edges the two read 38.14 and 41.05 mW. Outside the
macros the flops draw 8.93 mW against 10.71 mW (``u_select`` 2.37 against
3.37 mW, the packer 0.57 against 1.00 mW, the register file 0.03 against
0.15 mW), the clock buffers 3.25 against 3.68 mW, and hold buffers 0.83
against 0.95 mW (5,022 against 5,405).

``make GRADE=1250 ir-compare-TT`` now takes the same 3.0 mW a macro from the
limits (12.0 mW over the four, against the Liberty-only row). With
sign-off's settings it reads 38.2 mW and a drop of 0.38% on VDD and 0.43% on
VSS, against sign-off's 0.38% and 0.44%.

Against release 1.3's grade
---------------------------

The five worst paths of each check with each layout's sign-off parasitics:
revision 2 by ``make GRADE=1250 paths port-paths``, release 1.3's grade by the
same script on records-02's rebuild of ``tnr_1250_eco1``.

==================================================================  ========  ========
Setup at SS, start to end                                           rev. 2    1.3
==================================================================  ========  ========
``u_select.patch_cur[88]`` to ``u_sad.vec_row_sum[2][8]``           +33.5
``u_alpha.alpha_luma[0]`` to ``u_blend.weigh_product[61]``          +35.2
``u_select.patch_cur[88]`` to ``u_sad.vec_row_sum[2][9]``           +35.6
``u_alpha.alpha_luma[0]`` to ``u_blend.weigh_product[13]``          +36.1
``u_chroma.gain[9]`` to ``u_chroma.correct_amount[20]``             +37.9
``u_chroma.correct_base[0]`` to ``u_chroma.chroma_diff[7]``                   +13.5
``u_chroma.correct_amount[11]`` to ``u_chroma.chroma_diff[16]``               +16.9
``u_select.patch_zero[96]`` to ``u_sad.zero_row_sum[3][8]``                   +20.1
``u_select.patch_vec[80]`` to ``u_sad.vec_row_sum[2][8]``                     +26.1
``u_select.patch_zero[88]`` to ``u_sad.zero_row_sum[2][8]``                   +26.6
==================================================================  ========  ========

==================================================================  ========  ========
Hold at FF, start to end                                            rev. 2    1.3
==================================================================  ========  ========
``u_out_pack...upper[9]`` to ``upper[13]``                          +13.2
``cur_data[70]`` to ``u_port_in...g_entry[0].stored[70]``           +13.3
``cur_data[121]`` to ``u_port_in...g_entry[0].stored[121]``         +13.3
``u_out_pack.out_data[12]`` to ``out_data[29]``                     +13.4
``u_seq.table_curve[95]`` to ``table_curve[87]``                    +13.4
``u_blend.pick_diff[19]`` to ``pick_ref[17]``                                 +13.3
``u_rows...vector_stored[51]`` to ``vector_stored[35]``                       +13.4
``u_seq.table_curve[19]`` to ``table_curve[119]``                             +13.4
``u_rows...cur_stored[18]`` to ``cur_stored[34]``                             +13.4
``u_alpha.alpha_table[48]`` to ``alpha_table[6]``                             +13.4
==================================================================  ========  ========

==============================================  ========  ========
Port paths, worst of each kind                  rev. 2    1.3
==============================================  ========  ========
setup at SS, from an input (``cur_valid``)      +54.5     +44.0
setup at SS, to an output (``out_valid``)       +167.3    +165.0
hold at FF, from an input (pixel data)          +13.3     +20.2
hold at FF, to an output (``out_data``)         +42.3     +42.2
==============================================  ========  ========

Release 1.3's worst output for setup is ``ref_ready``, and its worst input
for hold ``axi_wdata[8]``, with its worst pixel input, ``cur_data[142]``, at
+20.7 ps.

Setup gained 20.0 ps. Release 1.3's grade was limited by ``u_chroma``'s
correction paths at +13.5 ps; in revision 2 the worst ``u_chroma`` path is
+37.9 ps, and the ``u_select`` to ``u_sad`` row sums lead at +33.5 ps against
+20.1 ps, with the same data delay and more shared tree (grade-gates-01).
The port inputs' setup gained 10.5 ps.

Hold at FF lost 0.1 ps on the block and 6.9 ps on the worst port input, and
both rest at the hold repair's margin. Every path in both lists sits within
0.2 ps of +13.3 ps, the routed repair's 14 ps margin in the flow's own
extraction, so the block's worst is where the repair stops in both layouts.
The port input's loss has that cause too. In release 1.3's grade the worst
pixel input, ``cur_data[142]``, passed an input buffer and a BUFx4 hold
buffer and ended 6.9 ps above the margin; in revision 2 the worst,
``cur_data[70]``, passes an inverter pair of timing repair and no hold
buffer, and the repair stopped at its margin. Its capture clock comes 25.7 ps
after the port budget's reference against 25.1 ps there, so the clock moved
0.6 ps, which the macro pin report's bound on the port registers also shows
(2.1 ps of lag against 2.7 ps). The pixel inputs keep +13.3 ps at FF.

Views
-----

``make GRADE=1250 views-readback`` read the views as the top reads them and
timed them at 800 ps with their own parasitics: setup +27.9 ps and hold
+29.4 ps in functional mode at SS, hold +14.0 ps at FF, shift setup +69.9 ps
at SS. Release 1.3's grade views, read the same way from records-02's
rebuild, gave +6.5 ps of setup at SS. The grade's views pass as the top
reads them.

Coverage tool row
-----------------

The coverage build fails ``reset_core`` at 1238.800 ns, core cycle 1548, on
beat 11, as release 1.3's grade did. ``make GRADE=1250 coverage-probe``
rebuilt a copy of that build with the probe (767 s) and ran it::

    PROBE R 1548 t=1238400 rstn=0 clk=0
    PROBE M 1548 t=1238800 no falling edge since the rising edge at t=1238000
    PROBE R 1552 t=1241600 rstn=1 clk=0
    PROBE M 1552 t=1242000 no falling edge since the rising edge at t=1241200
    falling edges missed in the window: 2

The build misses the falling core_clk edge at the instant where the bench
changes the reset, at its assertion and at its release. The same build run
at 0.801 and 0.941 ns sees every edge and passes, with the design's outputs
equal at every rising edge at all three periods. Sign-off's own bench group
passes all twelve runs at 800 ps, and ``make GRADE=1250 grade-bench`` passes
the same run in the four-state simulator, with its broken copy failing. So the
level keeps a ``tool:`` row in ``signoff/pending`` and nothing else open.

Freeze
------

With every other item passed, ``make GRADE=1250 freeze-record`` wrote the
tape-out record ``eco/tnr_1250_r2.digest`` (118,169 components, 44,988 nets)
from this final DEF, and ``make signoff`` now checks it for both products.
The check fails on a copy of the DEF with one filler moved by one site::

    DIGEST FAIL .../moved.def is not the base in eco/tnr_1250_r2.digest

The record was written from a rebuild of this layout, not from the run's own
files. After sign-off, ``make GRADE=1250 macro-pins-fast`` with the port bound
on the command line counted that bound as a flow setting, and the next call
without it built the layout again from placement. The rebuilt final DEF is
byte for byte the one that sign-off read (sha256 7bd810c5... in its report's
inputs), so the record is the signed-off layout. The report variables no
longer count as flow settings (``MACRO_PINS_*``, ``CLOCK_GATES_*``,
``POWER_BASE*``).

Not checked
-----------

The coverage percentages at 800 ps were not judged, since the failing run
stops the group; at 941 ps ``tnr_r2`` has 99.8% and 99.7%. SRAM paths, power
and the IR drop are estimates on the SRAM's typical view. The mutant group
ran once, at sign-off's seed.
