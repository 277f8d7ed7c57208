power-01: where the power goes in revision 2 before any power change
=====================================================================

Revision 2 with ECO 1 folded into the RTL and nothing else was laid out and
signed off from the working tree of commit 2646867 (``make THREADS=5
signoff``, build folder ``build/tnr_r2``). Every group passed except the two
new power goals and the record check, which had no ``tnr_r2`` row yet:

::

    PASS  slack        36 of 36 items passed
    FAIL  goals        3 of 5 items passed
            fail power_mw: 40.495 (at most 34)
            fail logic_power_mw: 18.411 (at most 17.5)
    ERROR record       0 of 1 items passed
    figures: ... power_mw=40.495 period_ns=0.941 setup_slack_ns=0.051197 hold_slack_ns=0.010811 ...
    SIGNOFF FAIL tnr_r2 (not signed off): 27 passed; failed: goals, record

Setup at SS (+51.2 ps) and hold at FF (+10.8 ps) are those of release 1.2's
base (+51.4 and +10.4 ps), and the power is within 0.2 mW of its 40.68 mW, so
folding ECO 1 in changed nothing that matters here. The tables below come
from ``flow/power_breakdown.py`` on this run's power report and final DEF,
with release 1.2's base (signoff-08 layout, same sign-off version) beside it:

::

    python3 flow/power_breakdown.py --run build/signoff/tnr_r2 \
        --def build/tnr_r2/flow/results/asap7/tnr/base/6_final.def --macro-mw 2.5 \
        --base build/signoff/tnr --base-def build/tnr/flow/results/asap7/tnr/base/6_final.def --rst

All power figures are estimates, since the SRAMs have a typical Liberty view
with no layout, and the activity comes from a run without cell delays, so
glitches are not counted.

Summary
-------

Of 40.50 mW, 22.08 mW is in the four macros: 10.00 mW is the fixed 2.5 mW a
macro that the limits add, and 12.08 mW their Liberty power, of which
11.43 mW is at their clock pins. The fakeram Liberty charges 1.345 pJ at every
edge of a macro's clock whatever its chip enable, while the workload holds
each chip enable high in 45 to 51% of the cycles, so about half of that
energy is spent on idle edges. That is the cost that the macro clock gates
answer.

Outside the macros, 18.41 mW: 9.12 mW in 13,323 flops, 2.97 mW in 804 clock
buffers, 0.80 mW in 5,100 hold buffers, 2.79 mW in other buffers and
inverters (1.54 mW of it in 1,494 timing-repair buffers) and 2.62 mW in
other logic. The flops of ``u_select`` draw 1.94 uW each, against 0.26 uW for
a gated row flop of ``u_rows``, because their clock runs in 90.8% of the
cycles (the stage gates open on every valid quad). The 97 spare flops and the
160 counter flops of ``u_regs`` are clocked in every cycle with no data.
Hold buffers differ from run to run (5,702 in the base); their power does
not.

Groups
------

======================  ===========  ==============  ================  ===================
group                   sign-off mW  from instances  base sign-off mW  base from instances
======================  ===========  ==============  ================  ===================
power_mw                     40.495          40.495            40.679               40.679
internal_power_mw            23.024          23.024            23.198               23.198
switching_power_mw            6.884           6.884             6.894                6.894
leakage_power_mw              0.586           0.586             0.587                0.587
clock_power_mw                3.075           3.075             3.314                3.314
sequential_power_mw           9.115           9.115             9.101                9.101
combinational_power_mw        6.221           6.221             6.178                6.178
macro_power_mw               22.084          22.084            22.086               22.086
outside the macros           18.411          18.411            18.593               18.593
======================  ===========  ==============  ================  ===================

Units
-----

Liberty power by unit; flat synthesis logic counts in the last column towards the unit that it drives.

====================  ======  ======  =====  ==================  ==========  =======  ======  =======================
unit                   cells      mW      %  mW with flat logic  base cells  base mW  base %  base mW with flat logic
====================  ======  ======  =====  ==================  ==========  =======  ======  =======================
u_buffers               2295  13.690   44.9              14.288        2295   13.691    44.6                   14.298
u_select                1480   2.876    9.4               3.928        1480    2.877     9.4                    3.916
clock tree               804   2.972    9.7               2.972         825    3.213    10.5                    3.213
repair buffers          1494   1.541    5.1               1.541        1459    1.534     5.0                    1.534
u_sad                    365   0.685    2.2               1.472         365    0.685     2.2                    1.462
u_rows                  3790   0.987    3.2               1.217        3790    0.986     3.2                    1.221
u_out_pack              2691   0.903    3.0               1.077        2691    0.900     2.9                    1.069
u_blend                  318   0.662    2.2               0.954         318    0.659     2.1                    0.959
hold buffers            5100   0.803    2.6               0.803        5702    0.791     2.6                    0.791
u_chroma                 209   0.404    1.3               0.661         209    0.403     1.3                    0.648
u_port_in               1102   0.627    2.1               0.641        1102    0.626     2.0                    0.640
port buffers             903   0.273    0.9               0.273         898    0.279     0.9                    0.279
u_alpha                  284   0.082    0.3               0.267         284    0.078     0.3                    0.229
spares                   798   0.141    0.5               0.141         798    0.141     0.5                    0.141
u_regs                   458   0.133    0.4               0.135         457    0.132     0.4                    0.134
u_axil                   100   0.067    0.2               0.068         100    0.067     0.2                    0.068
u_seq                    280   0.037    0.1               0.043         280    0.037     0.1                    0.043
flat logic             19736   3.604   11.8               0.006       19761    3.552    11.6                    0.006
u_core_reset               3   0.004    0.0               0.004           3    0.004     0.0                    0.004
u_cfg_reset                3   0.002    0.0               0.002           3    0.002     0.0                    0.002
fill, decap and taps   74574   0.000    0.0               0.000       74543    0.000     0.0                    0.000
remap                      0   0.000    0.0               0.000          57    0.022     0.1                    0.022
total                 116787  30.495  100.0              30.495      117420   30.679   100.0                   30.679
====================  ======  ======  =====  ==================  ==========  =======  ======  =======================

Cell classes
------------

===========================  =====  ======  ===========  ==========  =======  ================
class                        cells      mW  uW per cell  base cells  base mW  base uW per cell
===========================  =====  ======  ===========  ==========  =======  ================
macros, Liberty                  4  12.084      3020.96           4   12.086           3021.50
  . at the clock pins            4  11.434      2858.46           4   11.434           2858.46
macros, fixed                    4  10.000      2500.00           4   10.000           2500.00
flops                        13323   9.115         0.68       13322    9.101              0.68
  . u_select                  1478   2.873         1.94        1478    2.874              1.94
  . u_buffers                 2278   1.597         0.70        2278    1.596              0.70
  . u_rows                    3776   0.977         0.26        3776    0.976              0.26
  . u_out_pack                2585   0.851         0.33        2585    0.850              0.33
  . u_sad                      363   0.682         1.88         363    0.681              1.88
  . u_blend                    314   0.655         2.09         314    0.653              2.08
  . u_port_in                 1098   0.623         0.57        1098    0.622              0.57
  . u_chroma                   204   0.397         1.95         204    0.397              1.94
  . spares                     114   0.141         1.24         114    0.141              1.24
  . u_regs                     449   0.131         0.29         448    0.130              0.29
  . u_alpha                    279   0.077         0.28         279    0.073              0.26
  . u_axil                     100   0.067         0.67         100    0.067              0.67
  . u_seq                      279   0.036         0.13         279    0.037              0.13
  . u_core_reset                 3   0.004         1.34           3    0.004              1.34
  . u_cfg_reset                  3   0.002         0.67           3    0.002              0.67
clock gates                    161   0.103         0.64         161    0.101              0.63
clock buffers                  804   2.972         3.70         825    3.213              3.89
  . BUFx2                        8   0.006         0.80           7    0.006              0.91
  . BUFx4                      274   0.691         2.52         258    0.611              2.37
  . BUFx8                      405   1.312         3.24         418    1.624              3.88
  . BUFx12                     117   0.962         8.23         142    0.973              6.85
hold buffers                  5100   0.803         0.16        5702    0.791              0.14
  . BUFx2                     3777   0.469         0.12        4109    0.462              0.11
  . BUFx4                     1323   0.334         0.25        1593    0.329              0.21
other buffers and inverters   8499   2.794         0.33        8602    2.813              0.33
  . repair                    1494   1.541         1.03        1459    1.534              1.05
  . synthesis                 5931   0.980         0.17        6071    1.000              0.16
  . ports                      903   0.273         0.30         898    0.279              0.31
  . spares                     171   0.000         0.00         171    0.000              0.00
other logic                  14322   2.624         0.18       14261    2.574              0.18
  . synthesis                13805   2.624         0.19       13690    2.552              0.19
  . spares                     513   0.000         0.00         513    0.000              0.00
  . in units                     4   0.000         0.00           4    0.000              0.00
fill, decap and taps         74574   0.000         0.00       74543    0.000              0.00
  . remap                        0   0.000                        3    0.000              0.04
  . remap                        0   0.000                       54    0.022              0.41
===========================  =====  ======  ===========  ==========  =======  ================

Macros
------

Each macro's clock and enables from the workload's activity. The clock pin's power is its edge rate times the Liberty's energy per edge.

===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========
macro                                clk toggles/s  clk % of core_clk  ce_in high %  ce_in toggles/s  we_in high %  we_in toggles/s  clk pin mW  Liberty mW
===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========
u_buffers.u_cur.u_macro                  2.125e+09              100.0          51.1         2.14e+08          17.0        8.665e+07       2.858       3.021
u_buffers.u_win_chroma.u_macro           2.125e+09              100.0          46.9        1.839e+08          22.7        1.175e+08       2.858       3.017
u_buffers.u_win_even.u_macro             2.125e+09              100.0          45.4        3.715e+08          22.7        3.647e+08       2.858       3.022
u_buffers.u_win_odd.u_macro              2.125e+09              100.0          45.4        4.928e+08          22.7        3.805e+08       2.858       3.025
base u_buffers.u_cur.u_macro             2.125e+09              100.0          51.1         2.14e+08          17.0        8.665e+07       2.858       3.022
base u_buffers.u_win_chroma.u_macro      2.125e+09              100.0          46.9        1.839e+08          22.7        1.175e+08       2.858       3.017
base u_buffers.u_win_even.u_macro        2.125e+09              100.0          45.4        3.715e+08          22.7        3.647e+08       2.858       3.023
base u_buffers.u_win_odd.u_macro         2.125e+09              100.0          45.4        4.928e+08          22.7        3.805e+08       2.858       3.024
===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========

Register groups
---------------

The 25 register groups with the most flop power. "clk % of root" is the share of core_clk edges that reach the group's clock pins.

=====================================  =====  =====  ===========  ========  =============  =============  =========================  ==========  =======
register group                         flops     mW  uW per flop     clock  clk toggles/s  clk % of root  out toggles per clk cycle  base flops  base mW
=====================================  =====  =====  ===========  ========  =============  =============  =========================  ==========  =======
u_buffers.g_macro.data                  1024  0.648         0.63  core_clk      4.521e+08           21.3                      0.426        1024    0.651
u_select.stage1_cur                      256  0.497         1.94  core_clk      1.929e+09           90.8                      0.424         256    0.497
u_select.stage1_vec                      256  0.473         1.85  core_clk      1.929e+09           90.8                      0.375         256    0.472
u_select.stage1_zero                     256  0.473         1.85  core_clk      1.929e+09           90.8                      0.374         256    0.473
u_port_in.u_ref_frame.g_entry.stored     512  0.427         0.83  core_clk      7.234e+08           34.0                      0.415         512    0.428
u_out_pack.g_chroma_word.g_group.pair   1280  0.380         0.30  core_clk      2.411e+07            1.1                      0.497        1280    0.379
u_select.patch_cur                       128  0.278         2.17  core_clk      1.929e+09           90.8                      0.424         128    0.271
u_select.stage1_pair_vec                 128  0.267         2.08  core_clk      1.929e+09           90.8                      0.499         128    0.267
u_select.patch_vec                       128  0.245         1.92  core_clk      1.929e+09           90.8                      0.376         128    0.248
u_select.patch_zero                      128  0.245         1.92  core_clk      1.929e+09           90.8                      0.374         128    0.248
u_buffers.read_cur                       256  0.201         0.78  core_clk      7.241e+08           34.1                      0.455         256    0.199
u_buffers.read_chroma                    256  0.167         0.65  core_clk      5.131e+08           24.1                      0.449         256    0.167
u_buffers.read_vector                    256  0.162         0.63  core_clk      4.822e+08           22.7                      0.369         256    0.162
u_select.pair_vec                         64  0.141         2.20  core_clk      1.929e+09           90.8                      0.499          64    0.142
u_port_in.u_cur_frame.g_entry.stored     552  0.141         0.26  core_clk      1.808e+08            8.5                      0.464         552    0.141
u_rows.cur_use                           512  0.140         0.27  core_clk      2.419e+08           11.4                      0.429         512    0.141
u_rows.zero_use                          512  0.134         0.26  core_clk      2.419e+08           11.4                      0.384         512    0.135
u_rows.vector_use                        512  0.133         0.26  core_clk      2.419e+08           11.4                      0.383         512    0.134
spare_flop                                97  0.130         1.34  core_clk      2.125e+09          100.0                      0.000          97    0.129
u_blend.weigh_product                     54  0.118         2.18  core_clk      1.929e+09           90.8                      0.498          54    0.118
u_out_pack.g_luma_slot.g_group.upper     384  0.115         0.30  core_clk      8.037e+07            3.8                      0.447         384    0.115
u_out_pack.g_luma_slot.g_group.lower     384  0.114         0.30  core_clk      8.037e+07            3.8                      0.451         384    0.115
u_rows.g_loading.cur_stored              384  0.111         0.29  core_clk      1.708e+08            8.0                      0.455         384    0.110
u_regs.count_q                           160  0.107         0.67   cfg_clk      1.063e+09          100.0                      0.000         160    0.107
u_out_pack.out_data                      256  0.105         0.41  core_clk      3.617e+08           17.0                      0.446         256    0.105
=====================================  =====  =====  ===========  ========  =============  =============  =========================  ==========  =======

Costs named for the power work
------------------------------

* Idle macro edges: 11.43 mW at the macro clock pins, with chip enables high
  45.4 to 51.1% of the cycles (P1, macro clock gates).
* ``u_select``: 1,478 flops, 2.87 mW, clocked in 90.8% of the cycles.
* Clock buffers: 804 cells, 2.97 mW; hold buffers: 5,100 cells, 0.80 mW.
* Timing-repair buffers: 1,494 cells, 1.54 mW.
* Always-clocked flops with no data: 97 spare flops (0.13 mW) and the
  160 counter flops of ``u_regs`` (0.11 mW).
