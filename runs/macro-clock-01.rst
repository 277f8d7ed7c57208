macro-clock-01: the SRAM clock lead behind the macro clock gates
=================================================================

Revision 2 puts a clock gate ahead of each SRAM's BUFx12. The SRAM clock pins
must still lead the registers' mean arrival, by 60 ps at SS by aim, for the
macros' input hold at FF (50 ps in their Liberty plus 8 ps of uncertainty),
without hold buffers at the pins. Each layout below was made by the flow
with the tree step of its time, and judged with ``make macro-pins``
(``flow/report_macro_pins.tcl``) on sign-off's parasitics, which fails a
macro with negative hold at an input or any hold buffer on its pins.

Trials
------

gate-1, working tree of 2646867 with the gates in the RTL. The tree step took
the gate's clock pin off the clock and hung the gate in the buffer's place,
on the nearest of 40 tree nets that met the 55 ps slew aim. Only the
nearest nets were tried, and those were leaves, so ``u_cur`` came 8 ps and
``u_win_odd`` 64 ps after the registers' mean at SS in the tree step's
estimate. Read on this layout's typical parasitics at FF (the only ones that
its power run wrote), the report failed three macros:

::

    core_clk registers: 12756, mean 151.6 ps, min 140.1, max 159.1
    FAIL u_buffers.u_cur.u_macro: clock 140.1 ps, lead 11.5 ps; ... 59 hold buffers at pins
    FAIL u_buffers.u_win_even.u_macro: clock 114.4 ps, lead 37.2 ps; ... 3 hold buffers at pins
    FAIL u_buffers.u_win_odd.u_macro: clock 181.1 ps, lead -29.5 ps; ... 53 hold buffers at pins

Tracing every hold buffer of that layout to its sink found 1,422 at macro
pins (1,293 at ``u_win_odd``), against 255 in release 1.2's base, 0.16 mW.

gate-2, the same RTL. The step now measures the delay from a tree net to the
pin through gate and buffer on the nearest net, tries the 40 nearest nets
whose own arrival leaves room for that delay, and moves the gate with the
buffer towards the net's driver. Every pin came within 7 ps of its target,
and the report passed at both corners: leads of 63.6 to 71.3 ps at SS and
33.2 to 39.9 ps at FF, hold at the macro inputs +17.8 ps or more at FF, and
no hold buffer at a macro pin (commit b93975f).

r2-b, commit 59cb7b7 with the logic's power changes. The tree changed, the
west macros had no early net within reach at the 55 ps slew aim, and the
fallback took leaves: ``u_win_even`` arrived at 272.5 ps against a target of
201.6 ps, after the registers' mean.

r2-c, commit 534b4da. The step also tries each early net through a feed
buffer part of the way to its driver, with gate and buffer at the pin,
counts a late arrival ten times an early one, adds balance buffers at the
gate's clock pin while the pin is early, and aims at the tree's 60 ps slew at
SS. All four macros took ``clknet_1_0__f_core_clk`` through feed buffers,
``u_cur`` with one balance buffer:

::

    u_buffers.u_cur.u_macro/clk ... arrival 206.6, target 192.9, slew 56.9, 1 balance buffers, feed buffer 39.2 um from the pin
    u_buffers.u_win_chroma.u_macro/clk ... arrival 195.2, target 192.9, slew 53.8, 0 balance buffers, feed buffer 96.2 um from the pin
    u_buffers.u_win_even.u_macro/clk ... arrival 191.6, target 192.9, slew 54.7, 0 balance buffers, feed buffer 89.9 um from the pin
    u_buffers.u_win_odd.u_macro/clk ... arrival 192.5, target 192.9, slew 58.5, 0 balance buffers, feed buffer 85.1 um from the pin

The layout of signoff-12 is the same one, rebuilt at eight threads where
r2-c had four, and the tree step's lines are equal.

Results
-------

========================  ==========  ================  ==============  =============
Figure                    ``u_cur``   ``u_win_chroma``  ``u_win_even``  ``u_win_odd``
========================  ==========  ================  ==============  =============
lead at SS, release 1.2   62.4 ps     57.4 ps           56.4 ps         44.4 ps
lead at SS, r2-c          53.1 ps     68.6 ps           73.3 ps         76.0 ps
lead at FF, release 1.2   31.5 ps     32.8 ps           32.5 ps         24.2 ps
lead at FF, r2-c          28.9 ps     37.2 ps           41.5 ps         43.7 ps
hold at inputs, FF, r2-c  +26.5 ps    +34.7 ps          +17.7 ps        +30.2 ps
hold buffers at pins      0           0                 0               0
gate enable setup, SS     +338.8 ps   +424.0 ps         +398.1 ps       +235.2 ps
========================  ==========  ================  ==============  =============

The release 1.2 leads come from its views' extraction (``make measure``,
signoff-08 layout); the revision 2 figures from sign-off's parasitics. The
registers' mean and spread after the tree step:

======================  ===============================  ===============================
Layout                  SS mean (min to max)             FF mean (min to max)
======================  ===============================  ===============================
release 1.2 base        273.7 ps (249.6 to 290.3)        158.2 ps (145.1 to 168.6)
r2-c                    258.2 ps (246.4 to 278.6)        150.1 ps (140.1 to 166.9)
======================  ===============================  ===============================

The gates' enables have over 235 ps of setup at SS, although the gate's clock
pin is 110 to 135 ps ahead of the registers that launch the enable.

What stays open
---------------

The choice still rests on the placement estimate, and a balance buffer
moves a pin by about 20 ps at SS, so ``u_cur`` ended 13.7 ps late of its
target in the estimate (53.1 ps of lead at SS). The feed buffers hang on a
level-1 net, so four long clock wires run from it to the macros' edges.
