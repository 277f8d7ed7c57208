ir-grid-01: two static drop figures of one grid
===============================================

The block's grid has M1 and M2 rails, M5 and M6 straps, and an M7 to M9 mesh
whose M8 and M9 straps are the block's supply pins. Two analyses of the
signoff-02 layout (commit fa14c96) disagreed about it by more than a factor of
four. Sign-off read a static drop of 0.44% on VDD and 0.49% on VSS at the
macros, at 40.3 mW and TT. The flow's final report read 2.16% and 2.29% in
the SAD trees at the centre (x 98 to 118 um, y 64 to 93 um), at 54 mW and SS.
The power and the lower supply at SS explain a factor of about 1.7 of that,
since the drop in percent goes with the power over the square of the supply.
We ran ``flow/ir_compare.tcl`` on the final layout and changed one setting at
a time, to find which figure answers the limit of 2% per rail. The SRAM model
is a typical view only, so every figure here is an estimate.

Cause
-----

The activity decides most of it. The flow's analysis reads no activity, so
the timer spreads its default input activity through the logic, and the
adder trees of ``u_sad`` behind ``u_select`` come out as the densest current in
the block. Under the workload's activity (the sign-off run's testbench, 64
cycles a block) the cells draw little more than a third of that power, and
the drop at the centre falls from 1.76% to 0.30% at SS. The macros' extra
2.5 mW each then moves the worst spot to the macro stacks, to 0.55% and 0.60%
at SS and 0.44% and 0.49% at TT.

The other settings move little.

* Feed points. The flow's analysis feeds each net at every shape of its pins,
  and since the net has pins, the source type (BUMPS by default) is ignored.
  FULL, STRAPS and BUMPS gave the same drop to the last digit, in OpenROAD and
  in the router alike. Sign-off keeps
  only the M9 pins as sources, which adds 0.03 to 0.11 points.
* M8 and M9 resistance. The flow sets 8.4e-3 and 8.9e-3 kohm/um
  (``flow/layer_rc.tcl``), which are the kit's extraction rules (8.45e-3 and
  8.89e-3, 0.34 and 0.36 ohm a square at the 0.04 um rule width). Sign-off
  takes 0.401 ohm a square for both. When every strap on M8 and M9 is a
  source their resistance does not count at all, and with the M9 feed the
  difference is 0.01 point.
* Corner. At SS the workload draws 37.6 mW with the macros' share, against
  40.3 mW at TT, but on 0.63 V instead of 0.7 V, so SS reads about 0.1 point
  more.
* Tool and session. On the flow's own settings the router's solver reads
  1.99% where OpenROAD reads 1.76%, and the flow's final report, which loads
  the slow and the fast corner in one session, reads 2.16%.

The script runs OpenROAD, with one corner a session, because the router's
binary lacks the timer command that the workload's activity file uses.
OpenROAD's analyze_power_grid adds a power given by set_pdnsim_inst_power to
the power that it computes from Liberty, while its report prints the given
value as the total. The script therefore gives each macro only the 2.5 mW
share. Giving the macros their whole 5.53 mW read 4.8 mV at ``u_win_even``,
and 11.06 mW read 7.9 mV, which put 5.53 mW alone at 3.1 mV, the figure that
sign-off reads with no Liberty loaded.

Results
-------

``make ir-compare`` prints one table a corner. The drop is in percent of the
supply, and the power includes the macros' share where one is given. The
flow's own settings are the first row, sign-off's the sixth.

===============  =====  =======  ======  ========  ====  ===========  ====  ===========  ===================
Setting          Feed   M8, M9   Macros  Activity  SS    SS VDD, VSS  TT    TT VDD, VSS  Worst spot
                                                   mW    %            mW    %
===============  =====  =======  ======  ========  ====  ===========  ====  ===========  ===================
flow             pins   rules    Lib     default   53.8  1.76, 1.84   61.1  1.59, 1.69   centre (112, 68)
flow, top feed   M9     rules    Lib     default   53.8  1.83, 1.95   61.1  1.67, 1.80   centre
flow, top R      pins   0.401    Lib     default   53.8  1.76, 1.84   61.1  1.59, 1.69   centre
flow, macros     pins   rules    +2.5    default   63.8  1.76, 1.84   71.1  1.59, 1.69   centre
flow, workload   pins   rules    Lib     workload  27.6  0.30, 0.32   30.3  0.29, 0.31   centre (114, 68)
sign-off         M9     0.401    +2.5    workload  37.6  0.55, 0.60   40.3  0.44, 0.49   u_win_even, u_cur
sign-off, pins   pins   0.401    +2.5    workload  37.6  0.50, 0.53   40.3  0.41, 0.43   u_win_even, u_cur
sign-off, R      M9     rules    +2.5    workload  37.6  0.54, 0.59   40.3  0.44, 0.48   u_win_even, u_cur
sign-off, Lib    M9     0.401    Lib     workload  27.6  0.32, 0.35   30.3  0.31, 0.35   centre (106, 60)
===============  =====  =======  ======  ========  ====  ===========  ====  ===========  ===================

The worst VDD spot under sign-off's settings is the west end of ``u_win_even``
(18, 46 um) and the worst VSS spot the east end of ``u_cur`` (217, 92 um). The
flow's own settings read differently from one session to the next.

==================================================  =====  ===========
Session at SS                                       mW     VDD, VSS %
==================================================  =====  ===========
router, slow and fast corner (flow's final report)  54.3   2.16, 2.29
router, slow corner only                            53.7   1.99, 2.10
OpenROAD, slow corner only                          53.8   1.76, 1.84
==================================================  =====  ===========

Sign-off's own script, run again on its database in OpenROAD, read
``Worstcase IR drop: 3.11e-03 V`` and ``Percentage drop : 0.44 %``, the same
as the sign-off row at TT.

Which figure answers the limit
------------------------------

The limit is set for the workload with each SRAM at 2.5 mW more, so sign-off's
figure answers it, 0.49% on the worse rail at TT and 0.60% at SS. It is the
block's own drop from its pins. In a hierarchy the limit is shared between the
levels, because their drops add, so the top's grid may drop at most 1.5% of
the supply up to the block's M9 pins at TT, or 1.4% taking the SS figure.
Sign-off feeds every M9 strap along its whole length as an ideal source, so
the way the top actually reaches those straps belongs to the top's share. The
flow's 2.16% is no figure for the limit. It comes from an activity that the
block never sees, and it only shows where the grid is weakest under uniform
logic activity.

Under the workload the centre stays at 1.9 to 2.5 mV (0.29% to 0.35%) with
either feed, far from 2%, so the grid over the SAD trees needs no change and
``flow/pdn.tcl`` stays as it is.

Not run
-------

We did not run a dynamic drop, a current density check (the ASAP7 LEF has no
current limits), a feed from bumps or a top grid, or the FF corner. The
router's solver ran at the default activity only. The workload's activity is
the one of the signoff-02 run, and the layout is that run's.
