grade-tree-01: clock tree of the 1.25 GHz grade at global route
=================================================================

Commit 38ebff2 with the flow changes that became 1724744, ``make GRADE=1250
BUILD=build/h2/VARIANT THREADS=4 grt``, each variant from the same netlist.

The release 1.0 layout timed at 800 ps with its sign-off parasitics at SS gives
WNS -96.6 ps and 97 failing endpoints (``flow/report_paths.tcl`` with the
grade's periods). The worst paths run from ``u_select`` into the ``u_sad`` row
sums, from ``u_alpha`` into the ``u_blend`` weight product and inside
``u_sad``, and on each of them the capture clock leads by 12.6 to 35.4 ps
after the reconvergence credit:

::

    slack depth   cell   wire wire%  clock  launch capture  start -> end (units)
    -96.6    23  830.3    2.2     0  -12.6   273.2   250.9  u_select.patch_cur[96] -> u_sad.vec_row_sum[3][8]
    -75.4    18  805.3    2.6     0  -17.3   293.7   251.8  u_alpha.alpha_chroma[1] -> u_blend.weigh_product[77]
    -72.7    25  789.0    3.5     0  -35.4   290.8   245.7  u_sad.vec_row_sum[0][1] -> u_sad.sad_value[5]

The clock-gate report (``make clock-gates``) shows why. The gated subtrees are
not out of balance in their mean: the gated registers of ``u_select``,
``u_sad``, ``u_alpha`` and ``u_blend`` arrive within 14 ps of each other, and
no gate's registers spread by more than 11 ps. The tree builder takes each
clock gate as one sink and makes up for the depth below a wide gate by
tapping that gate high in the tree. ``u_select``'s gates (978 and 498
registers) are tapped three buffers from the port at 133 ps, with three
levels below them, and the ``u_sad`` gates (222 and 139 registers) a level
further down at 187 ps on another branch. Launch and capture therefore share
only the first levels of the tree, and the on-chip-variation derates of 0.95
and 1.05 on the unshared part cost most of the lead. Gate placement is not the cause. Every gate sits within 11 um of
its registers' centre and drives a single tree buffer.

The fix splits every gate with more than ``TNR_GATE_SPLIT`` registers into
copies before the tree is built. Each copy takes the original's CLK, ENA and
SE nets and a part of its registers chosen by location, so the registers
hang lower and share more of the tree with the registers they talk to. A
BUFx8 in place of the BUFx4 at each SRAM clock pin brings the pin's slew
inside the flow's 60 ps aim.

=================================  =======  =======  =======  ===========  ======  ==============  ==========
Variant                            WNS CTS  WNS GRT  Hold     Insertion    Skew    Hold buffers    SRAM clock
                                   (ps)     (ps)     GRT      (ps)         (ps)    CTS / GRT       slew (ps)
=================================  =======  =======  =======  ===========  ======  ==============  ==========
1.0 settings                       22.8     18.45    8.85     258.5-277.6  19.1    3,422 / 937     66.6
split at 128                       31.4     28.61    8.46     241.0-262.1  21.1    2,115 / 998     65.0
split at 64                        23.6     24.12    5.94     240.9-270.4  29.5    2,617 / 961     66.6
split at 128, BUFx16f, cluster 30  17.6     12.75    9.27     248.7-267.6  19.0    2,039 / 1,017   66.4
split at 128, BUFx8 at SRAMs       22.7     20.90    7.51     241.0-262.1  21.1    2,120 / 1,002   39.5
split at 96, BUFx8 at SRAMs        10.9     17.12    8.87     241.3-265.2  23.9    2,546 / 1,009   39.4
split at 192, BUFx8 at SRAMs       26.4     28.60    5.83     247.6-267.5  20.0    1,788 / 1,025   37.5
=================================  =======  =======  =======  ===========  ======  ==============  ==========

Slacks, hold and buffer counts are the flow's at each step, and the SRAM
clock slew is the worst pin's at SS with placement parasitics, before repair
sizes the SRAM clock buffers. Split at 192 with BUFx8 at the SRAMs was kept (``flow/config_1250.mk``). It
adds 32 gate copies (193 gates against 161). A shorter tree of BUFx16f with
clusters of 30 lost 16 ps and was dropped. Variants differ by about 8 ps from
draw to draw, so 128 against 192 is not clearly decided; 192 gave the fewest
hold buffers at the tree step.

Not done or not checked: the SRAM clock hook picks its feed net by the pin's
own arrival, and in one variant it hung three buffers on a level-1 trunk net,
which moved the registers' mean by about 30 ps. Hanging the gates of units
that talk to each other on one common tree net, and the tree builder's own
gate cloning, were not tried. An equivalence trial of a netlist taken after
the tree ran out of time with pairing failures on gates that were never
split, so it says nothing about the copies. Sign-off's equivalence check of
the grade's final netlist passes.
