outline-01: revision 2 in the 380-row outline
=============================================

The derivative ``tnr_r2s`` takes revision 2's netlist, settings and scripts
into a die of 209.52 x 104.76 um (380 rows, core 207.36 x 102.60 um) against
``tnr_r2``'s 234.36 x 117.18 um. The macro stacks keep their places at the
two ends, so the centre between the pin bands shrinks from about 144 x 115 um
to about 121 x 103 um, and the strip under each stack from 21.3 um to 8.88 um.
The synthesized cells and macros fill 57.75% of the new core. Each trial ran
the flow from synthesis to global route with 4 or 8 threads at commit b3ae5e1
and was judged there with ``make OUTLINE=small congestion`` (the router's
trial route on the tree database), the flow's worst slacks at global route,
the worst paths of that database and a picture of the placement.

South pin row
-------------

``tnr_r2``'s row of five M5 tracks (0.24 um) would run to x = 195 um in the
smaller die, under ``u_win_chroma`` and through its pin band, where the
descriptor and every handshake would land. Two rows keep the DMA's order and
stay clear of the east band, which starts at x = 165.19 um:

* four tracks (0.192 um) from the west corner, ending at x = 156.20 um, with
  174 pins under the west stack and 52 in its band (``tnr_r2``: 139 and 42);
* three tracks (0.144 um) between the two bands, from x = 46.5 to 163.0 um,
  with no pin under a stack.

The first was chosen before the first floorplan, since it keeps the lanes'
port registers close to their pins as in ``tnr_r2`` and leaves the centre to
the datapath. The second was built as well, to judge the choice at global
route (trial 2 below, with ``TNR_SOUTH_TRACKS=3 TNR_SOUTH_START=46.5`` in a
copy of ``flow/pins.tcl`` that takes a start point; that copy was not kept).
The north row keeps the scan and reset pins west of ``core_clk`` and ends the
AXI port at x = 156.1 um with ten tracks (0.48 um) a pin, clear of
``u_cur``'s band. Twelve tracks would have ended it at 166.4 um, inside the
band.

Trials at global route
----------------------

Both trials keep revision 2's pin bands (10 um at 50% until legalization),
placement density (0.60), guides (none) and layer adjustments. WNS and hold
are the flow's own worst slacks at global route. "Tightest" is the area that
asks most of what detailed routing fills with ease.

===========================  ========  ===========  =========  ========  ========  ==========  ===========
Trial                        Overflow  Tightest     At (um)    WNS (ps)  Hold      Routing     Placed
                                                                         (ps)      usage       utilization
===========================  ========  ===========  =========  ========  ========  ==========  ===========
``tnr_r2`` (426 rows)        0         110%         129, 45    +43.5     +7.3      17.2%       51.0%
1: four tracks from west     0         107%         121, 2     +44.7     +7.4      21.4%       63.8%
2: three tracks, centred     0         106%         43, 64     +29.5     +8.0      20.7%       63.8%
===========================  ========  ===========  =========  ========  ========  ==========  ===========

No area in either trial asks for more than 100% over more than a rounding
share of the die, and what passes 115% adds up to 2 tracks in trial 1 and
none in trial 2.

In trial 1 the pixel logic fills the south of the core from the west strip
to the east band. Under the west stack the strip holds 43 port registers,
69 output registers of ``u_out_pack``, 165 port buffers and 218 hold buffers
on the pixel inputs (``tnr_r2``'s strip held 18 port registers, 48 port
buffers and 123 hold buffers). Rows, select, SAD and blend keep the centre as
in ``tnr_r2``. The tightest area sits at the south edge under the middle of
the row, where the output registers meet their pins.

In trial 2 the port registers and ``u_out_pack`` crowd into the south of the
centre, the west strip stays empty, and the row registers and select are
pushed north. The SAD's sum registers then become the worst setup endpoints
at +29.5 ps. In trial 1 the worst SAD endpoint has +59.8 ps, and the worst
path of all ends at the chroma correction with +44.7 ps. The tightest area moves back to the inner edge of
the west band, the spot that was hardest to route in ``tnr_r2``'s history.

.. image:: ../doc/images/tnr_r2s-trial1-units.png

.. image:: ../doc/images/tnr_r2s-trial2-units.png

.. image:: ../doc/images/tnr_r2-units.png

The pictures show trial 1, trial 2 and ``tnr_r2``'s final layout: row
registers blue, select green, SAD yellow, port registers orange and
``u_out_pack`` magenta. They come from ``flow/mark_picture.py`` on each
placed DEF (``tnr_r2``'s final DEF).

Macro clocks
------------

Trial 1 went on to detailed routing. It routed without overflow and with no
antenna fault, and sign-off's slack group read +59.6 ps of setup at SS and
+10.8 ps of hold at FF. ``make OUTLINE=small macro-pins`` then failed on
``u_win_odd``: its clock led the registers' mean by 36.9 ps at FF, the least
of the four macros, and the tree step's hold repair had put hold buffers on
four of its write data inputs (``wd_in[144]``, ``[152]``, ``[156]`` and
``[238]``), each driven by an inverter right at the pin edge. Hold at those
inputs was positive at sign-off (+17.6 ps), but only because of the buffers.
The macro's clock buffer stood 90.3 um from the pin, part of the way towards
a leaf net 129 um away, and arrived 0.7 ps after its target at SS, so the lead
that the tree step asks for (``TNR_MACRO_CLOCK_ADVANCE``, 60 ps at SS) left
less at FF than at the other macros.

Trial 3 is trial 1 with a 65 ps advance, in the derivative's settings only.
``u_win_odd`` then takes its clock from a net 70 um away with its buffer 21 um
from the pin, and the four macros lead by 38.6 to 49.6 ps at FF with no hold
buffer at a macro pin. Figures from sign-off's slack group and ``make
macro-pins`` with that run's parasitics:

==========================  ==========  ==========  ===========  ============  ===============
Trial                       Setup, SS   Hold, FF    Least lead   Least macro   Hold buffers at
                            (ps)        (ps)        at FF (ps)   input hold,   macro pins
                                                                 FF (ps)
==========================  ==========  ==========  ===========  ============  ===============
``tnr_r2`` (signoff-12)     +51.3       +11.4       28.9         17.7          0
1: advance 60 ps            +59.6       +10.8       36.9         17.6          4
3: advance 65 ps            +49.1       +10.7       38.6         15.4          0
==========================  ==========  ==========  ===========  ============  ===============

Trial 3 costs 10.5 ps of setup against trial 1. The worst path moved from
``u_alpha`` into ``u_blend`` (+59.6 ps) to ``u_select`` into ``u_sad``
(+49.1 ps), with 813 ps of cells against 793 ps on trial 1's worst path, and
the registers' clock mean at SS is about 10 ps later (266.5 against 256.8 ps).
The macro clocks now tap the tree nearer its root, and the tree and the repair
that follow differ from trial 1 everywhere. The loss was not traced further. Trial 3 is the layout that was signed off; no setting
changed after it.
