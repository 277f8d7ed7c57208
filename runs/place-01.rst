place-01: first placement of the full design
============================================

Full RTL at ``SAD_N`` = 4 (commit 35b2496), flow and constraints of commit
55edb22, run through detailed placement with scan flops swapped after the
floorplan and the 16 chains stitched after global placement. Timing is the
flow's estimate at the slow corner with ideal clocks and placement parasitics.
The macro timing rests on its typical-only view with a 10% derate, so the
macro figures are estimates.

Outline and utilization
-----------------------

The outline is sized from the synthesized netlist at 46% starting
utilization: 426 rows, core 232.20 x 115.02 um, die 234.36 x 117.18 um (2:1).
Starting utilization reads 45.98%. The design is smaller than the plan
assumed, so the strip under each macro stack is 21.3 um, not 26 um. The port
registers of the outer byte lanes are placed about 40 um inward of their pins
anyway, so the strip stays nearly empty.

After placement the utilization is 50.56% (cells and macros, no taps), with
35,492 cells. The floorplan checker passed all 51 items.

Timing
------

======================  ============  ============  ==========
Stage                   setup WNS     setup TNS     hold WNS
======================  ============  ============  ==========
floorplan               +85.1 ps      0             -20.1 ps
global placement        +65.5 ps      0             -16.8 ps
after repair            +56.3 ps      0             -13.3 ps
detailed placement      +45.4 ps      0             -10.9 ps
======================  ============  ============  ==========

Hold is repaired after the clock tree, so the misses above are expected.
Setup meets with 45 ps to spare, inside the goal of 5% of the period.

Port-to-macro paths (review finding R8). The worst path from a holding
register to a macro's write data, at the slow corner:

==============  ===========  ===========
Macro           arrival      slack
==============  ===========  ===========
u_win_even      133 ps       +730 ps
u_win_odd       214 ps       +649 ps
u_win_chroma    252 ps       +611 ps
u_cur           191 ps       +672 ps
==============  ===========  ===========

The worst pixel input path (``ref_data[4]`` to its pin FIFO) has +418 ps and
the worst output path (``out_data[251]``) +385 ps. The far-macro budget of the
plan (about 250 ps for 300 um) holds with a wide margin, so no second stage
was needed.

What was not checked: the clock tree, routing and the fast corner.

The placed layout is in ``doc/images/place-01.png`` (``flow/picture.tcl`` on
the placed DEF, cells and macros only, reduced to 800 pixels wide).
