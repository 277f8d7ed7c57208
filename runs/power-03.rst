power-03: release 1.3's grade measured before revision 2 at 800 ps
====================================================================

Before the grade's first layout of revision 2 we broke down the power of
release 1.3's 1.25 GHz product, ``tnr_1250_eco1``, with the same script that
later reads revision 2. The input is the rebuild of records-02 (release 1.3's
recipe at c007690): its sign-off run folder and final DEF, both still in
that rebuild's build folder. Each SRAM counts at the grade's 3.0 mW, which
``make power-breakdown`` now takes from the level's limits::

    python3 flow/power_breakdown.py --run <records-02>/signoff/tnr_1250_eco1 \
        --def <records-02>/tnr_1250_eco1/flow/results/asap7/tnr/base/6_final.def --macro-mw 3.0

The script first checks that the instances and the fixed 3.0 mW a macro add
up to sign-off's ``power_mw`` and ``macro_power_mw`` within 0.5%, and stops
otherwise. Here they matched exactly:

=======================  ===========  ==============
Group                    Sign-off mW  From instances
=======================  ===========  ==============
``power_mw``             48.150       48.150
``macro_power_mw``       26.118       26.118
outside the macros       22.032       22.032
``clock_power_mw``       3.845        3.845
``sequential_power_mw``  10.708       10.708
=======================  ===========  ==============

With the 1.0625 GHz product's 2.5 mW a macro the same run fails, as it must,
since the limits' share would read 2.0 mW low::

    power_breakdown: error: .../tnr_1250_eco1: power_mw is 48.150 mW, the instances and 4 x 2.5 mW give 46.150 mW

Where the 48.15 mW goes
-----------------------

================================  ======  ========
Class                             Cells   mW
================================  ======  ========
SRAMs, fixed 3.0 mW each          4       12.000
SRAMs, Liberty                    4       14.118
. of it at the clock pins         4       13.449
flops                             13,322  10.708
. ``u_select``                    1,478   3.368
clock buffers                     908     3.680
timing-repair buffers             1,585   1.833
hold buffers                      5,405   0.947
================================  ======  ========

Each SRAM's clock runs at every core_clk edge, while the workload holds its
chip enable high in 45.4 to 51.1% of the cycles. The fakeram Liberty charges
the same energy at an idle edge as at an access, so 7.10 mW of the 13.45 mW at
the clock pins is idle edges. Without them the grade would read 41.05 mW.
This is the plan's estimate of about 26.2 mW in the macros and 21.9 mW
outside, measured: 26.12 and 22.03 mW.

The same rebuild gave the drop-in table of the grade,
``eco/tnr_1250_eco1_r13_pins.txt``, written by ``make GRADE=1250
dropin-table`` from its abstract ``tnr_1250_eco1.lef``. It holds the same
outline and 955 pins, shapes and edge order as the 1.0625 GHz table
(``eco/tnr_r13_pins.txt``): each abstract passes the other's check. Only the
order in which the LEF lists the two supply pins differs, since the ECO's
abstract writer puts them first, so the listed-order check now leaves supply
pins out.

All figures are estimates: the SRAMs have a typical view only, and the
activity comes from a run without cell delays.
