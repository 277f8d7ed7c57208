signoff-01: first full sign-off runs
====================================

We ran ``make signoff THREADS=8`` from an empty build folder with the new
top-level make chain, the shift-mode reset exception and the unread-input list
of this change. The chain runs synthesis, the flow to the routed and filled GDS
with the ECO stage, the hand-off views, ``signoff run`` and our own checks on
the final layout. It took 14 to 15 minutes with 8 threads, of which sign-off
took 11, and 25 minutes with 4 threads. The SRAMs have a typical view only, so
every figure on paths through them, and the power and IR figures, are
estimates.

Runs
----

===  =======  ================================================  ==============
Run  Commit   Sources                                           Verdict
===  =======  ================================================  ==============
a    fb5c53f  no testbench yet, old pending list                FAIL
b    fb5c53f  the same, pending list and [[allow]] corrected    OPEN
c    192e4c2  testbench, new RTL, chains ordered by clock gate  FAIL (pending)
d    192e4c2  pending list emptied, ``signoff run --record``    PASS
e    192e4c2  the same, whole ``make signoff`` with 4 threads   PASS
===  =======  ================================================  ==============

Run a failed, although no check of the layout failed. Sixteen checks failed
only because ``signoff/pending`` still listed them from the placement-only days,
and the structure check found 16 unread inputs. Those are the AXI byte offset
bits (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``), which select no register since
all registers are word aligned, and the reserved descriptor bits
``cur_desc[31:20]``. We listed both groups under ``[[allow]]`` and cut the
pending list down to the testbench items. Run b then gave SIGNOFF OPEN with
the same layout figures.

Run c is on the current commit, with the finished testbench. Every check
passed except that the pending list still named gate simulation, power, IR
drop and the throughput goal, which now pass, and that ``runs/signoff.csv`` did
not exist yet::

   PASS  slack        36 of 36 items passed, 110 s
   PASS  bench        16 of 16 items passed, 506 s
   PASS  clocks       16 of 16 items passed, 520 s
   PASS  drc          3 of 3 items passed, 605 s
   FAIL  ir           2 of 3 items passed, 541 s
           fail pending/*: nothing fails under the pending row tnr:ir: remove the row
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tnr: run once with --record, and commit it
   SIGNOFF FAIL tnr (not signed off): 24 passed; failed: gatesim, power, ir, goals;
   open: record

Run d wrote ``runs/signoff.csv`` on the same layout and gave SIGNOFF PASS.
Run e then rebuilt everything with 4 threads and the pending list empty. It
gave the same figures, SIGNOFF PASS with 29 checks passed, and ``make
signoff`` passed. Our own checks on the final netlist and layout passed in
runs c and e::

   scan shift PASSED: 16 chains
   reset xcheck PASSED: 11 control outputs known for 515 core_clk cycles after the resets
   PASS utilization 53.16 % (limit 60.00 %)
   PASS slvt_share 1.55 % (limit 25.00 %)
   clocks func/slow: PASS  (core_clk mean 255.1 ps, port registers within 17.9 ps)
   clocks func/fast: PASS  (core_clk mean 148.3 ps, port registers within 12.2 ps)
   clocks shift/slow: PASS
   clocks shift/fast: PASS

Figures of run c
----------------

==========================  ==========  ==========  ==========
Item                        SS          TT          FF
==========================  ==========  ==========  ==========
setup slack, func           +58.4 ps    +247.8 ps   +315.0 ps
setup slack, shift          +290.7 ps   +369.9 ps   +414.9 ps
hold slack, both modes      +25.7 ps    +14.9 ps    +8.4 ps
==========================  ==========  ==========  ==========

The layout has 42,526 placed cells (7,907 um2 without fill and taps), 53.2%
utilization, 367 mm of signal wire, no router violation and no DRC marker
outside the 12 rules that stock blocks break too. Global route ended without
overflow. The workload runs at 64 cycles per block and draws 40.3 mW at TT,
22.1 mW of it in the macros. Sign-off reads a static drop of 0.44% on VDD and
0.49% on VSS, at the macros. The flow's own estimate at the slow corner, with
its default activity and 54 mW, reads 2.16% and 2.29% in the SAD trees at the
centre (x 98 to 118 um, y 64 to 93 um). That estimate is not the judged figure
but shows where the grid is weakest.

Shift mode
----------

On a routed trial before these runs the shift mode failed on ``cfg_rst_n`` to
five AXI ready and valid outputs (-293 ps at SS). With the synchronizers
bypassed, the reset gates those outputs directly, and its 941 ps bound (the
longest that the limits allow) cannot also hold the outputs' 1,030 ps budget.
The tester holds the reset through the shift, so this path now has a false path
of its own, while both resets keep their bound to every register. Shift setup
is +290.7 ps at SS in run c, and the exceptions and constrained checks pass.

Global-route margin
-------------------

No check of the layout fails, so we looked at the tightest spot the flow has.
In a try of the new chain order on the older RTL, global route left one M2
gcell edge a track over its adjusted capacity (x 182 um, y 43 um), and the flow
stopped there by design (FLW-1010). The spot is a cluster of about 110 cells
(42 of them scan flops) just west of the keep-out band in front of
``u_win_chroma``, where the placer packs the cells that the band pushes out.
Lowering the M2 adjustment from 0.15 to 0.10 on that tree database did not
clear it. The committed sources route the spot without overflow. We judged two
placement changes at global route:

==============================  ===============  ===============  ==========
Placement                       tightest spot    die over 100%    setup WNS
==============================  ===============  ===============  ==========
as committed (density 0.60)     117%             0.6%             +44.3 ps
PLACE_DENSITY 0.55              115%             0.4%             +33.6 ps
second band, 6 um at 70%        not reached      not reached      n/a
==============================  ===============  ===============  ==========

A lower density moves the spot little and costs 11 ps, so we kept 0.60. With a
second, softer band outside the keep-out, detailed placement stopped
(DPL-0033), because the band lies over taps. A softer band edge needs the taps
kept out of it, which we have not tried. The detailed router clears the spot in every run so far, but the margin
at global route is about one track.

What follows
------------

The pending list is now empty. ``runs/signoff.csv`` comes from run d and must
be committed with this change, since the record check of every later run
compares against it.
