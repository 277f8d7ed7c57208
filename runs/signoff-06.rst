signoff-06: the 1.25 GHz grade signed off beside release 1.0
=============================================================

Commit d2e98ab, ``make GRADE=1250 THREADS=8 signoff SIGNOFF_ARGS=--record``
with the lock beside the checkout. The run built the grade's layout in
``build/tnr_1250``, ran ``signoff run signoff/tnr_1250.toml --record`` and
then our own checks on the final layout. Sign-off wrote the grade's rows of
``runs/signoff.csv`` (commit 551009c holds them). The rows of release 1.0
were left as they were.

::

    OPEN  coverage     1 of 2 items passed, 457 s
            error run: run test=reset_core of tnr_tb does not pass: BENCH FAIL, after: ERROR at
            1238.800 ns, core cycle 1548: out_last is 0 on beat 11 [open: tool: ...]
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tnr_1250 (not signed off): 27 passed; open: coverage; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    scan shift PASSED: 16 chains
    reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
    PASS slvt_share 5.28 % (limit 25.00 %)
    grade bench: +test=reset_core at 0.8 ns passes
    make signoff: passed

Every check of the grade passes except one coverage run, which stays open as
a tool row (below). On the same tree, ``make THREADS=4 signoff`` with no
variable rebuilt 1.0's layout in ``build/tnr`` from commit 1724744 and the
Makefile of 7e28da3. It gave SIGNOFF PASS, 29 passed, and the record check
passed 16 of 16 items against the committed figures, each of them equal to
signoff-04's. The run before this one (commit 7e28da3, ECO hold margin 10 ps)
gave the same setup and 8.7 ps of hold, so d2e98ab raised the grade's ECO
hold margin to 14 ps.

Figures
-------

Slacks are sign-off's. The clock measure and the cell measure are our own
checks on the final DEF, and the tightest area is ``make congestion`` on the
tree database.

======================================  ====================  ====================
Figure                                  1.0, 941 ps           Grade, 800 ps
======================================  ====================  ====================
setup at SS, func / shift               +44.4 / +289.7 ps     +38.1 / +199.9 ps
hold at FF, func / shift                +11.0 / +11.0 ps      +9.2 / +9.2 ps
placed cells, after synthesis           41,809, 33,337        41,413, 33,528
cell area, utilization                  7,852 um2, 52.95%     7,822 um2, 52.84%
SLVT share of cells                     1.61%                 5.28%
clock gates                             161                   193
core_clk insertion at SS, mean (range)  264.9 (242.2-278.9)   252.9 (236.3-265.9)
core_clk insertion at FF, mean (range)  154.3 (139.9-163.4)   147.2 (133.7-156.9)
cfg_clk against core_clk at SS          6.8 ps                1.0 ps
port registers from the mean at SS      22.3 ps (window 47)   11.2 ps (window 40)
SRAM clock pins, slew at SS             36.8-38.0 ps          36.6-37.8 ps
their buffers' inputs, worst, at SS     64.8 ps               61.6 ps
workload power at TT                    40.03 mW              47.63 mW
  internal, switching, leakage          22.71, 6.73, 0.59     27.00, 8.03, 0.60
  clock, registers, logic, SRAMs        2.89, 8.96, 6.09,     3.66, 10.52, 7.32,
                                        22.09                 26.12
static drop at TT, VDD / VSS            0.44 / 0.49%          0.53 / 0.58%
tightest global-route area              109%                  108%
wire length                             358,180 um            360,268 um
======================================  ====================  ====================

The SRAM slews are read with sign-off's SS parasitics. Each SRAM clock pin
is driven by a BUFx8 beside it in both grades (repair had already sized 1.0's
BUFx4 up). The worst input of those buffers, beside ``u_win_odd``, ends a wire
of about 100 um from the tree and stays over the flow's 60 ps aim for clock
nets; the 64.6 ps that release 1.0 listed for an SRAM clock pin was this
input. The SRAMs count 2.5 mW each in 1.0 and 3.0 mW in the grade beside their
Liberty power. At SS the grade's own drop reads 0.65% VDD and 0.71% VSS
(``make GRADE=1250 ir-compare``).

Worst paths
-----------

``make paths`` with sign-off's parasitics, one corner a session. Its worst
slacks equal sign-off's. "clock" is capture less launch arrival with the
reconvergence credit, and "span" the distance between the two registers in
um.

::

    setup, func, SS, 1.0
      slack depth   cell   wire wire%  clock  launch capture   span  start -> end (units)
       44.4    23  830.3    2.2     0  -12.6   273.2   250.9      7  u_select.patch_cur[96] -> u_sad.vec_row_sum[3][8]
       49.9    20  823.7    2.9     0  -12.9   273.2   250.7     10  u_select.patch_cur[0] -> u_sad.zero_row_sum[0][8]
       65.6    18  805.3    2.6     0  -17.3   293.7   251.8      9  u_alpha.alpha_chroma[1] -> u_blend.weigh_product[77]
       66.9    23  815.1    2.2     0  -12.6   273.2   250.9      9  u_select.patch_cur[96] -> u_sad.vec_row_sum[3][9]
       68.3    25  789.0    3.5     0  -35.4   290.8   245.7      7  u_sad.vec_row_sum[0][1] -> u_sad.sad_value[5]

    setup, func, SS, grade
       38.1    24  686.2    2.8     0  -17.2   261.8   224.0     11  u_select.patch_zero[16] -> u_sad.zero_row_sum[0][8]
       38.9    22  684.7    2.1     0  -22.8   261.0   224.2     12  u_select.patch_vec[56] -> u_sad.vec_row_sum[1][8]
       39.6    21  681.4    2.3     0  -21.1   259.8   224.8      9  u_select.patch_vec[96] -> u_sad.vec_row_sum[3][8]
       39.9    21  690.6    2.4     0  -16.8   261.8   224.4     15  u_select.patch_vec[16] -> u_sad.vec_row_sum[0][8]
       40.4    20  666.1    2.5     0  -35.3   269.0   224.5      8  u_select.patch_cur[81] -> u_sad.zero_row_sum[2][8]

    hold, func, FF, 1.0
       11.0     1   22.4    5.0    18   18.5   143.4   161.9         cur_data[105] -> u_port_in.u_cur_frame.g_entry[1].stored[105]
       11.0     1   24.6    2.4     9   18.6   143.4   162.0         cur_data[132] -> u_port_in.u_cur_frame.g_entry[1].stored[132]
       11.2     0   30.7    0.1     0    4.7   139.4   162.1      1  u_alpha.alpha_table[18] -> u_alpha.alpha_table[54]
       11.4     0   29.1    0.1     0    4.1   146.0   168.3      2  u_out_pack.g_luma_slot[1].g_group[2].upper[6] -> ...upper[3]
       11.4     0   32.2    0.2     1    6.0   139.6   162.5      2  u_select.stage1_vec[143] -> u_select.stage1_vec[159]

    hold, func, FF, grade
        9.2     1   21.0    1.4     6   19.0   137.2   156.2         cur_data[144] -> u_port_in.u_cur_frame.g_entry[0].stored[144]
        9.4     1   21.4    2.0     9   19.6   137.2   156.8         cur_data[113] -> u_port_in.u_cur_frame.g_entry[1].stored[113]
        9.9     1   21.5    2.3    10   19.4   137.2   156.6         cur_data[132] -> u_port_in.u_cur_frame.g_entry[1].stored[132]
       10.5     1   21.5    2.3    10   18.9   137.2   156.1         cur_data[132] -> u_port_in.u_cur_frame.g_entry[0].stored[132]
       10.6     3   40.8    2.5     6   20.3   137.2   157.4         ref_data[245] -> u_port_in.u_ref_frame.g_entry[1].stored[245]

Port paths
----------

``make port-paths``: the five worst paths from the data inputs at SS (setup),
and from the data inputs and to the outputs at FF (hold). A port's arrival is
the registers' mean that its budget counts from, and "(gate)" marks a clock
gate's enable check.

::

    setup, SS            1.0                                    grade
      slack  launch capture  port / register                    slack  launch capture  port / register
      118.2   284.9   239.0  cur_valid / cur ready_flop          72.0   272.3   233.5  ref_valid / ref ready_flop
      129.1   284.9   238.9  cur_valid / cur count[1]            72.9   272.3   236.3  cur_valid / cur ready_flop
      142.3   284.9   121.0  out_ready / u_port_gate (gate)      76.2   272.3   144.0  out_ready / u_port_gate (gate)
      164.8   284.9   243.7  ref_valid / ref ready_flop          79.0   272.3   154.1  out_ready / u_port_gate_part1 (gate)
      171.2   284.9   123.7  ref_valid / ref entry gate (gate)   82.8   272.3   233.4  ref_valid / ref count[1]

    hold, FF, to outputs
       37.8   138.8   143.4  out_data[110]                       40.8   134.8   137.2  out_data[154]

The worst hold from the inputs is the list of hold paths above. The
handshake inputs keep 72 to 83 ps of setup in the grade. ``out_ready``'s
clock-gate check gained 23 ps of clock, since the output port's gate is now
split and tapped lower (144 against 121 ps), and the port registers lie within
11.2 ps of the registers' mean against 22.3 ps in 1.0, so no input needed a
register or a copy at its pin.

Clock gates
-----------

``make clock-gates`` at SS, late arrivals: the mean arrival of each unit's
gated and ungated registers and the largest spread behind one gate.

==========  ======================  ======================
Unit        1.0: gated / ungated,   Grade: gated / ungated,
            spread (ps)             spread (ps)
==========  ======================  ======================
u_select    275.8 / 281.5, 7.2      268.6 / 263.4, 5.0
u_sad       288.6 / 281.3, 3.8      262.5 / 264.0, 3.4
u_alpha     281.6 / 283.6, 7.9      263.0 / 269.6, 1.8
u_blend     289.2 / 280.3, 2.4      263.6 / 270.2, 2.9
u_chroma    280.8 / 280.3, 3.1      262.2 / 269.6, 4.9
u_out_pack  289.3 / 278.0, 10.6     272.8 / 272.0, 7.7
u_port_in   278.9 / 277.9, 9.0      272.7 / 271.8, 5.0
u_rows      285.1 / -, 10.4         274.0 / -, 6.4
==========  ======================  ======================

Vt
--

The cell measure assigns each cell to the unit of the registers that its
output reaches first through logic. Of the grade's 2,187 SLVT cells, 50.7%
are in ``u_sad`` (38.6% of its cells), 19.4% in ``u_alpha`` (27.9%), 9.2% in
``u_chroma`` and 9.1% in ``u_blend``, which are the units of the worst
paths. In 1.0 the same four held 94.6% of 675 SLVT cells. Hold at FF is the
input hold on ``cur_data`` in both, 1.8 ps lower in the grade. Those paths
are one cell deep and their flops are LVT, so the faster cells did not cut
it. The ECO's 14 ps margin in the flow's extraction reads 9.2 ps in
sign-off's, and we did not push it further.

What limits the clock
---------------------

The grade is limited by the same path as 1.0, the ``u_sad`` row sums fed from
``u_select``'s patch registers: 21 to 24 cells and 666 to 690 ps of cell
delay, with 2 to 3% of wire, and the capture clock 17 to 35 ps ahead after
the reconvergence credit. In mean, ``u_select``'s gated registers moved
from 13 ps before ``u_sad``'s to 6 ps after them, and the two branches still
part near the root. No skew was added on purpose. The grade
holds 38 ps at 800 ps, and no RTL stage was needed.

Coverage at 800 ps
------------------

Sign-off's line-coverage build of the bench fails ``test=reset_core`` at
800 ps, and the item is listed as a tool row in ``signoff/pending``. The run
passes in sign-off's bench group, in the same build at every other period
tried, and in the four-state simulator (``make GRADE=1250 grade-bench``). A
probe compiled into a copy of that build (same command line, one added
module) printed each core_clk edge and every change of ``core_rst_n``:

::

    at 0.941 ns                                           at 0.8 ns
    N 1548 t=1456668 rstn=1 ov=1 ol=1                     (no falling edge seen at t=1238400)
    R 1548 t=1456669 rstn=0 clk=0                         R 1548 t=1238400 rstn=0 clk=0
    P 1548 t=1457139 ... idx=0 ovs=1 ols=1                P 1548 t=1238800 ... idx=0 ovs=1 ols=0

With equal clock halves, the bench's minimum-length reset asserted at half a
period falls on the falling edge, and in that build no process waiting on
that edge runs, the bench's own sampler included. The sampler keeps
``out_last`` from the edge before, and the check on beat 11 fails. The
design's outputs at each rising edge match the 941 ps run cycle for cycle.
The bench is locked and the fault lies in the simulator's build, so the
item stays open and sign-off's verdict for the grade is SIGNOFF OPEN. Line
and branch coverage of the grade is therefore not reported. The 1.0 bench
gives 99.8% and 99.2% at 941 ps on the same RTL.

Correction, release 1.3: the run does not pass in that build at every other
period. The probe, kept since as ``tests/coverage_probe``, shows it failing
the same way at 0.9 and 1.0 ns, and ECO 1's patched build at 0.85, 0.9, 1.0
and 1.25 ns, where the reset again meets a falling edge, while 0.801 and
0.941 ns pass (runs/eco1-1250-01.rst).

Views at 800 ps
---------------

``make GRADE=1250 views-readback`` reads ``tnr_1250.*`` back as a top does.
Flat timing of the views at 800 ps with their own parasitics gives setup
+32.4 ps at SS and hold +11.0 ps at FF in func mode, and +193.3 and +11.0 ps
in shift. The views pass as the top reads them, so the hand-off carries their
own SPEF.

Not run or not checked: the SRAM views stay typical-only, so their paths,
power and drop are estimates as in 1.0. Line and branch coverage at 800 ps is
open as above. Capture mode is not signed off in either grade.
