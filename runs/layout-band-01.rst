layout-band-01: the crowded spot west of u_win_chroma
======================================================

In signoff-01 global route had about one track of margin at one spot west of
``u_win_chroma`` (x 182 um, y 43 um). We read the placement there stage by
stage, found the cause, and judged the fix at global route with ``make
congestion``, which runs the router's trial route on the tree database
(``4_cts.odb``) with the flow's layer adjustments. The starting point is the
layout of signoff-02 and signoff-03 (commit ab7e7b6), and every trial below
ran the flow from synthesis to global route with 2 threads.

Cause
-----

Cell density in 4 um bins (percent of the bin's area) in the rows at
y 40 to 44 um, from the west edge of the core's free area towards
``u_win_chroma``, whose band spans x 190.0 to 197.9 um:

==========================  =====  =====  =====  =====  =====  =====
Stage                       x 176  x 180  x 184  x 188  x 192  x 196
==========================  =====  =====  =====  =====  =====  =====
global placement            60     63     58     45     35     15
detailed placement          65     74     89     52     0      3
after the tree and repair   76     101    99     53     0      3
==========================  =====  =====  =====  =====  =====  =====

Global placement keeps the band at about half, as its 50% partial blockage
asks. The legalizer takes a partial blockage as a full one, so it moves every
cell out of the band and piles them against its edge. The tree step then adds
hold buffers into that pile. Of 4,054 hold buffers in the design, 209 drive
macro pins directly, since the macros' inputs need 50 ps of hold and their
clock pins were clocked at the registers' mean arrival. The spot holds the
chroma row registers (``u_rows.chroma_*``), the chroma read register and
about 85 hold buffers. The west stack showed the same pile at x 44 to 56 um,
where the luma window's input hold buffers gather.

Fix
---

Two changes, both in the flow scripts. After global placement the bands are
made soft, so the legalizer keeps what global placement put there
(``flow/global_place.tcl``). The macro clock pins are clocked 60 ps ahead of
the registers' mean arrival, which meets the macros' 50 ps input hold with
the 8 ps hold uncertainty, so no hold buffer is needed in front of the pin
edges. Every path into or out of a macro has over 400 ps of setup slack at
global route, so the early clock costs nothing there. To reach an earlier
arrival, the search for the macro clock's tree net now looks at the 40
nearest ungated nets instead of 10 (``flow/tree_after.tcl``,
``TNR_MACRO_CLOCK_ADVANCE`` in ``flow/backend.mk``).

Trials at global route
----------------------

"Over 115%" is the number of tracks that the areas above 115% of easy
capacity ask for. WNS and hold are the flow's own worst slacks at
global route.

=====================================  ========  =======  ========  ========  ========  ==========
Trial                                  tightest  die      over      WNS (ps)  hold      global
                                                 >100%    115%                (ps)      route
=====================================  ========  =======  ========  ========  ========  ==========
as committed (ab7e7b6)                 120%      1%       58        +44.3     +8.3      clean
band density 0.8                       119%      1%       84        n/a       n/a       1 track over
band 5 um wide                         118%      1%       33        n/a       n/a       1 track over
soft bands                             113%      0%       5         n/a       n/a       1 track over
soft bands, macro clock -40 ps (10)    108%      0%       0         +33.9     +7.5      clean
soft bands, macro clock -80 ps (10)    108%      0%       0         +50.7     +8.7      clean
soft bands, macro clock -60 ps (40)    109%      0%       0         +33.7     +5.4      clean
soft bands, macro clock -40 ps (40)    114%      0%       5         +15.6     +5.6      clean
=====================================  ========  =======  ========  ========  ========  ==========

The number in brackets is how many tree nets the macro clock search tried.
With 10, the searches missed their targets by up to 109 ps (``u_win_chroma``
was clocked at 297 ps for a target of 188 ps), so those two rows do not show
the setting they name. With 40, each macro came within 12 ps of its target.
A denser or narrower band made the spot no better and left one track of
overflow. Soft bands alone moved the last overflow to the west stack, where
the input hold buffers still gathered. The committed setting is the third
from last row: soft bands and a 60 ps advance, the hold that the macros need
plus the uncertainty. With it the piles are gone. The same rows at x 180 to
196 read 73, 73, 59, 37 and 11% after the tree, no bin near either stack
is over 78%, and the design has 3,383 hold buffers, none of them at a macro
pin.

Setup WNS at global route varies by 10 to 35 ps between trials that change
placement (the last two rows differ only in the advance), so the drop from
+44.3 to +33.7 ps is within that spread. The routed result is in signoff-04.
