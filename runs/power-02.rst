power-02: the power changes of revision 2, each on a full layout
=================================================================

Each change was measured on a layout made by the flow from synthesis to the
routed, filled GDS, with sign-off's power check on the locked bench's whole
workload run at TT (``signoff run signoff/tnr_r2.toml -D build=... --only
power`` or a wider run). The start is power-01, revision 2 with ECO 1 folded
in and nothing else. Run-to-run noise of the tree and the repair is about
0.15 mW, since each layout gets its own tree.

=========================================  =========  ========  ========  =======  =========
Layout                                     Commit     power_mw  macros    outside  outside
                                                                                   saved
=========================================  =========  ========  ========  =======  =========
power-01, nothing changed                  2646867    40.495    22.084    18.411   n/a
macro clock gates alone (trial gate-2)     b93975f    34.267    16.049    18.218   0.193
logic changes alone, without the packer    2646867+   38.390    22.081    16.309   2.102
logic changes alone (trial)                2646867+   38.224    22.082    16.142   2.269
both (trial r2-b, macro pins late)         59cb7b7    32.056    16.047    16.009   2.402
both, final tree step (signoff-12)         534b4da    32.255    16.050    16.205   2.206
=========================================  =========  ========  ========  =======  =========

The logic-only trials are 2646867 with the RTL changes of 59cb7b7 but
without the macro gates. Both goals hold with margin on the final layout:
32.26 mW against 34.0 on the whole block, 16.21 mW against 17.5 outside the
macros.

Macro clock gates
-----------------

The gates pass a macro's clock edge only with its request, so each macro
clock pin now toggles in 45.4 to 51.1% of the cycles, as its chip enable.
The Liberty power at the four macros' clock pins fell from 11.434 to
5.399 mW, and the macros' power from 22.08 to 16.05 mW. Outside the macros
the gates save about 0.2 mW, in the macro clock buffers that now toggle less.

Logic
-----

Each change answers a cost of power-01:

===================================  ===========================================  =====================
Registers                            Change                                       Measured
===================================  ===========================================  =====================
``u_select`` stage 1, 960 flops      one gate a half, on ``issue_col[2]``; the    ``u_select`` flops
                                     unused half's inputs held at zero            2.87 to 2.01 mW
``u_buffers.read_cur``, 256 flops    one gate a half, on the word's tag           0.20 to 0.11 mW
descriptor, load and shift, 86       explicit gates with the same enables         about 0.11 mW
``u_seq`` issue descriptor, 20       explicit gate with the same enable           0.02 mW
``u_regs`` counters, 160             clocked only for reset, clear or a step      0.13 to 0.03 mW
``u_out_pack`` slots and words       inputs held still outside the written one    0.85 to 0.49 mW
===================================  ===========================================  =====================

Synthesis infers no clock gate from an enable, so a register written as
``if (enable)`` is a multiplexer flop clocked in every cycle; each new gate is
written out as ``tnr_clock_gate``. The stage-1 half and ``read_cur`` gates
load only the half that the next stage takes, which that stage selects with
the same column bit or tag in the same cycle. The other gates keep their
registers' function. The packer's change adds no enable.

The clock tree followed: 744 clock buffers and 2.67 mW against 825 and
3.21 mW in release 1.2's base, since about 480 fewer flops toggle in each
cycle. Hold buffers stayed at 0.81 mW (5,437 cells).

Mutants
-------

The mutant group ran on each change before it landed, and again with seed 2:

==============================  ================  ==============  ===============================
RTL                             Seed              All, control    Survivors
==============================  ================  ==============  ===============================
logic changes (trial)           default           30/30, 18/20    98, 107
logic changes (trial)           2                 29/30, 20/20    25
59cb7b7, gates and logic        default           30/30, 18/20    98, 107
59cb7b7, gates and logic        2                 29/30, 20/20    25
534b4da, final (signoff-12)     default           30/30, 18/20    98, 107
534b4da, final                  2                 29/30, 20/20    25
==============================  ================  ==============  ===============================

Survivors 98 (``loads_done`` without its ``access_valid`` term) and 107
(``correct_valid`` high after a reset, 109 in earlier draws) predate
revision 2 and are proven equivalent by ``make mutant-proofs``. Survivor 25
(``ref_beat_index`` bit 4 inverted in ``ref_open``) survives at seed 2 on
release 1.3's RTL too. The bench is locked, so it is listed, and its cause was
not traced. Of the new enables only
``g_cur_half[0]``'s gate enable stuck at 1 was drawn (seed 2), and sign-off
set it aside as an unused read, without a proof. An enable held high on a
stage-1 half or on the packer's inputs would most likely stay undecided and
count as a survivor. The macro gates' mutants that close a gate are the
twelve planted faults, and the bench fails on each (signoff-12). Neither
draw held a macro gate's enable high, the mutant that only clocks an idle
macro, so sign-off's rule for such mutants was not exercised; at seed 2 the
draw held ``u_win_even``'s gated clock at 1 at the macro pin (mutant 15), and
the bench caught it. The default draw set aside two mutants outside the gates
(12 in ``u_alpha.index_valid`` and 16 in ``u_buffers.vector_capture``) by its
rule on idle RAM pins and unused reads, without proof.

Breakdown of the final layout
-----------------------------

From ``flow/power_breakdown.py`` on the power run of the final layout (the
same as signoff-12's, whose tree step lines are equal), with release 1.2's
base beside it:

======================  ===========  ==============  ================  ===================
group                   sign-off mW  from instances  base sign-off mW  base from instances
======================  ===========  ==============  ================  ===================
power_mw                     32.255          32.255            40.679               40.679
internal_power_mw            15.259          15.259            23.198               23.198
switching_power_mw            6.409           6.409             6.894                6.894
leakage_power_mw              0.587           0.587             0.587                0.587
clock_power_mw                2.790           2.790             3.314                3.314
sequential_power_mw           7.599           7.599             9.101                9.101
combinational_power_mw        5.816           5.816             6.178                6.178
macro_power_mw               16.050          16.050            22.086               22.086
outside the macros           16.205          16.205            18.593               18.593
======================  ===========  ==============  ================  ===================

Cell classes
~~~~~~~~~~~~

===========================  =====  ======  ===========  ==========  =======  ================
class                        cells      mW  uW per cell  base cells  base mW  base uW per cell
===========================  =====  ======  ===========  ==========  =======  ================
macros, Liberty                  4   6.050      1512.45           4   12.086           3021.50
  . at the clock pins            4   5.399      1349.67           4   11.434           2858.46
macros, fixed                    4  10.000      2500.00           4   10.000           2500.00
flops                        13323   7.599         0.57       13322    9.101              0.68
  . u_select                  1478   2.008         1.36        1478    2.874              1.94
  . u_buffers                 2278   1.409         0.62        2278    1.596              0.70
  . u_rows                    3776   0.970         0.26        3776    0.976              0.26
  . u_sad                      363   0.683         1.88         363    0.681              1.88
  . u_blend                    314   0.682         2.17         314    0.653              2.08
  . u_port_in                 1098   0.623         0.57        1098    0.622              0.57
  . u_out_pack                2585   0.487         0.19        2585    0.850              0.33
  . u_chroma                   204   0.398         1.95         204    0.397              1.94
  . spares                     114   0.142         1.25         114    0.141              1.24
  . u_alpha                    279   0.078         0.28         279    0.073              0.26
  . u_axil                     100   0.067         0.67         100    0.067              0.67
  . u_regs                     449   0.025         0.06         448    0.130              0.29
  . u_seq                      279   0.021         0.08         279    0.037              0.13
  . u_core_reset                 3   0.004         1.34           3    0.004              1.34
  . u_cfg_reset                  3   0.002         0.68           3    0.002              0.67
clock gates                    176   0.118         0.67         161    0.101              0.63
clock buffers                  744   2.672         3.59         825    3.213              3.89
  . BUFx2                        8   0.008         1.04           7    0.006              0.91
  . BUFx4                      150   0.247         1.65         258    0.611              2.37
  . BUFx8                      473   1.760         3.72         418    1.624              3.88
  . BUFx12                     113   0.657         5.82         142    0.973              6.85
hold buffers                  5437   0.807         0.15        5702    0.791              0.14
  . BUFx2                     4036   0.426         0.11        4109    0.462              0.11
  . BUFx4                     1401   0.381         0.27        1593    0.329              0.21
other buffers and inverters   8724   2.604         0.30        8602    2.813              0.33
  . repair                    1652   1.468         0.89        1459    1.534              1.05
  . synthesis                 5995   0.883         0.15        6071    1.000              0.16
  . ports                      906   0.253         0.28         898    0.279              0.31
  . spares                     171   0.000         0.00         171    0.000              0.00
other logic                  14465   2.405         0.17       14261    2.574              0.18
  . synthesis                13948   2.405         0.17       13690    2.552              0.19
  . spares                     513   0.000         0.00         513    0.000              0.00
  . in units                     4   0.000         0.00           4    0.000              0.00
fill, decap and taps         74948   0.000         0.00       74543    0.000              0.00
  . remap                        0   0.000                        3    0.000              0.04
  . remap                        0   0.000                       54    0.022              0.41
===========================  =====  ======  ===========  ==========  =======  ================

Macros
~~~~~~

===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========
macro                                clk toggles/s  clk % of core_clk  ce_in high %  ce_in toggles/s  we_in high %  we_in toggles/s  clk pin mW  Liberty mW
===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========
u_buffers.u_cur.u_macro                  1.087e+09               51.1          51.1         2.14e+08          17.0        8.665e+07       1.461       1.625
u_buffers.u_win_chroma.u_macro           9.961e+08               46.9          46.9        1.839e+08          22.7        1.175e+08       1.340       1.499
u_buffers.u_win_even.u_macro              9.66e+08               45.5          45.4        3.715e+08          22.7        3.647e+08       1.299       1.461
u_buffers.u_win_odd.u_macro              9.652e+08               45.4          45.4        4.928e+08          22.7        3.805e+08       1.298       1.465
base u_buffers.u_cur.u_macro             2.125e+09              100.0          51.1         2.14e+08          17.0        8.665e+07       2.858       3.022
base u_buffers.u_win_chroma.u_macro      2.125e+09              100.0          46.9        1.839e+08          22.7        1.175e+08       2.858       3.017
base u_buffers.u_win_even.u_macro        2.125e+09              100.0          45.4        3.715e+08          22.7        3.647e+08       2.858       3.023
base u_buffers.u_win_odd.u_macro         2.125e+09              100.0          45.4        4.928e+08          22.7        3.805e+08       2.858       3.024
===================================  =============  =================  ============  ===============  ============  ===============  ==========  ==========

