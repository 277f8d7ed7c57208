signoff-04: closure at the frozen outline
=========================================

We cloned commit a7d5131 into an empty folder with the locked limits beside
it, built the views with ``make views THREADS=8``, ran ``signoff run -j 8
signoff/tnr.toml --record`` and then our own checks (``make final-checks``).
The layout changed in this round (soft pin bands, early macro clocks and 10 ps
of hold margin in the ECO, run layout-band-01), so ``runs/signoff.csv`` was
written again by that run and is committed with this record. The SRAMs have a
typical view only, so figures on their paths, the power and the static drop
are estimates.

Sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  bench        16 of 16 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks::

   scan shift PASSED: 16 chains
   reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
   PASS utilization 52.95 % (limit 60.00 %)
   PASS slvt_share 1.61 % (limit 25.00 %)
   PASS clock core_clk: 12657 registers, insertion mean 264.9 min 242.2 max 278.9 ps
   PASS port registers of core_clk: 1369, worst 22.3 ps from the mean (window 47.0), 0 over
   PASS insertion of cfg_clk against core_clk: 6.8 ps apart (limit 20.0)
   clocks func/slow, func/fast, shift/slow, shift/fast: PASS

Figures
-------

==============================  ==============  ==============  ==========
Figure                          signoff-03      signoff-04      Corner
==============================  ==============  ==============  ==========
setup slack, func               +58.4 ps        +44.4 ps        SS
setup slack, shift              +290.7 ps       +289.7 ps       SS
hold slack, both modes          +8.4 ps         +11.0 ps        FF
placed cells                    42,526          41,809
cell area without fill, taps    7,907 um2       7,852 um2
utilization                     53.2%           53.0%
signal wire                     367 mm          358 mm
tightest global-route area      120%            109%            tree db
power, workload                 40.3 mW         40.0 mW         TT
static drop, VDD and VSS        0.44%, 0.49%    0.44%, 0.49%    TT
clock skew, sign-off            35 ps           37 ps
core_clk insertion (mean)       255.1 ps        264.9 ps        SS
==============================  ==============  ==============  ==========

The routed layout has no router violation and no DRC marker beyond the rules
that stock blocks break. Coverage is 99.8% of lines and 99.2% of branches,
and the mutant draw caught 30 of 30 overall and 17 of 20 in control logic
(the same three survivors, settled in run mutants-01). The bench now holds
the reset_cross run, and gate simulation passed every run from three random
starts and from all ones on both netlists. The macros' clock pins arrive at
181.8 to 192.1 ps at SS, 73 to 83 ps ahead of the registers' mean, as
intended. The earlier clock measure counted them as registers, so its
core_clk minimum in signoff-03 (225.3 ps) was a macro.

The routed picture in ``doc/images/tnr-routed.png`` is from this run
(``make picture``), and ``make congestion`` on its tree database reads
"tightest area (176.7, 41.0) (179.0, 43.3) um, asks for 109%".

Worst paths
-----------

``make paths`` reads the layout with this run's parasitics, one corner a
session. Depth counts the cells on the data path, and clock is the capture
clock's arrival less the launch clock's.

Setup in func at SS::

   slack depth   cell  wire%  clock  start -> end (units)
    44.4    23  830.3      0  -12.6  u_select.patch_cur[96] -> u_sad.vec_row_sum[3][8] (u_select > u_sad)
    49.9    20  823.7      0  -12.9  u_select.patch_cur[0] -> u_sad.zero_row_sum[0][8] (u_select > u_sad)
    65.6    18  805.3      0  -17.3  u_alpha.alpha_chroma[1] -> u_blend.weigh_product[77] (u_alpha > u_blend)
    66.9    23  815.1      0  -12.6  u_select.patch_cur[96] -> u_sad.vec_row_sum[3][9] (u_select > u_sad)
    68.3    25  789.0      0  -35.4  u_sad.vec_row_sum[0][1] -> u_sad.sad_value[5] (u_sad)

Hold in func at FF::

   slack depth   cell  wire%  clock  start -> end (units)
    11.0     1   22.4     18   18.5  cur_data[105] -> u_port_in.u_cur_frame.g_entry[1].stored[105] (u_port_in)
    11.0     1   24.6      9   18.6  cur_data[132] -> u_port_in.u_cur_frame.g_entry[1].stored[132] (u_port_in)
    11.2     0   30.7      0    4.7  u_alpha.alpha_table[18] -> u_alpha.alpha_table[54] (u_alpha)
    11.4     0   29.1      0    4.1  u_out_pack...upper[6] -> u_out_pack...upper[3] (u_out_pack)
    11.4     0   32.2      1    6.0  u_select.stage1_vec[143] -> u_select.stage1_vec[159] (u_select)

The clock is now limited by the depth of the arithmetic, not by wire. The
worst setup paths run through the row-sum adders of ``u_sad`` from the patch
registers of ``u_select`` (20 to 25 cells, mostly full adders), the weight
product of ``u_blend`` (18 cells) and the final SAD sum. Their ends lie 7 to
10 um apart, and wire delay at the cell inputs is under 1% of each path. Each
path is launched and captured behind different clock gates, and the capture
clock arrives 13 to 35 ps before the launch clock, which the slack pays for.
A faster speed grade would start with a better-balanced tree behind the
gates of ``u_select`` and ``u_sad``, and then an extra stage in the row sums.
The select network, which the plan expected to be bound by wire, and the SRAM
paths have hundreds of picoseconds to spare. At FF the worst hold paths are
pixel inputs into the current-block port registers, whose budget leaves the
data 0 ps after the clock at the pin, and scan hops from QN to SI.

Not run: a dynamic drop, and flat timing with a top. The shift mode is timed
at SS and FF only, as the locked limits ask.
