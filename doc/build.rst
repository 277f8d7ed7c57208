===============================
Building and checking the block
===============================

The Makefile builds one level at a time from the same RTL. The make variables
on the command line pick the level, and each level has its own design
description, flow settings, build folder and view names:

===============  =================  ====================  =======================  =====================  =================
Level            Make variables     Design description    Flow settings            Build folder           Views
===============  =================  ====================  =======================  =====================  =================
``tnr_r2``       none               ``design.json``       ``flow/config.mk``       ``build/tnr_r2``       ``tnr_r2.*``
``tnr_1250_r2``  ``GRADE=1250``     ``design_1250.json``  ``flow/config_1250.mk``  ``build/tnr_1250_r2``  ``tnr_1250_r2.*``
``tnr_r2s``      ``OUTLINE=small``  ``design_r2s.json``   ``flow/config_r2s.mk``   ``build/tnr_r2s``      ``tnr_r2s.*``
===============  =================  ====================  =======================  =====================  =================

Every target below takes these variables, so ``make GRADE=1250 macro-pins``
reports on the 1.25 GHz product. ``check-figures``, ``ci-grade``,
``ci-outline`` and ``outline-faults`` pick their own levels. Each level's sign-off configuration is
``signoff/LEVEL.toml`` beside its limits ``signoff/LEVEL.limits.toml``.
``THREADS`` (4 unless given) is the thread count that the steps are given.

Release 1.3's levels are not built from main. They rebuild from commit
c007690 by the recipe in doc/release-1.3.rst, section Rebuilding release 1.3.

Tools
=====

The build needs the sign-off command ``signoff``, OpenROAD-flow-scripts in
``$FLOW_HOME`` (``/opt/orfs/flow`` unless set), OpenROAD with OpenSTA, Yosys
with SBY, ABC and Z3, KLayout, Verilator, and the four tools named in
tools/README.rst, which also says which tool runs each step. ``make tools``
fails if the sign-off command, one of those four tools or the flow scripts is
missing. It does not look for the open tools.

The test command
================

``make ci`` is the test command. ``.ci/run`` installs the few system
packages that it needs where they are missing (make, gawk, python3,
coreutils, patch and rsync), sets an empty home folder and runs it. It runs
these steps in order and stops at the first failure:

#. ``tools``: the sign-off command, the four tools of tools/README.rst and
   the flow scripts are installed.
#. ``check-figures``: prints the figures that our floorplan, cell, read-back
   and macro clock checks take at each level, and fails if a frozen level no
   longer has the figures it was signed off with.
#. ``bench``: sign-off's lock, design, bench, coverage and mutants groups on
   the RTL of ``tnr_r2``.
#. ``reset-xcheck``: the four-state reset check on the RTL. No control output
   may be unknown after reset, from an unknown start and from random starts.
#. ``check``: synthesis, floorplan and placement, then the constraint check of
   each mode on the placed design. It fails on an unconstrained endpoint, a
   constraint that matches nothing, an illegal macro or an unconnected supply.
#. ``floorplan-check``: the placed design and the flow settings against the
   floorplan and scan targets (utilization, keep-outs, pin sides, macro
   orientation, chains and routing layers).
#. ``measure-spares``: the spare islands' count, mix and reach, and the spare
   flops' chains.
#. ``scan-shift``: a random stream shifted through every scan chain of the
   placed netlist, with each chain's length and inversion.
#. ``equiv``: the equivalence check of the placed netlist against the RTL.
#. ``early``: sign-off's early run on the placed DEF.
#. ``check-faults``: our own checks on bad inputs. The floorplan check must
   reject four faulty copies of the placed design, the scan shift must fail
   on the one chain that was cut, the reset check must fail on a copy of the
   RTL with a ready flop left without reset, and the spare measurement must
   fail without the four islands nearest the middle.
#. ``mutant-proofs-ci``: formal equivalence runs for the mutants that
   sign-off leaves as survivors at the default seed (98 and 107). Every
   proof must pass, and the miter of each broken mutant must fail. The proof
   of seed-2 survivor 25 and its two broken setups run in ``make signoff``
   only (``make mutant-proofs``), since with 25 and 93 in it the test
   command took 20.3 minutes on a clean clone, past its aim of 20.
#. ``dropin-check-placed`` and ``dropin-check-broken``: the placed abstract
   against release 1.3's pin table, and a copy with one pin moved by two
   tracks, which must fail on that pin.
#. ``ci-grade``: for ``tnr_1250_r2``, the flow through placement with the
   constraint, floorplan and spare checks, sign-off's early run, the drop-in
   check against release 1.3's grade with its failing case, and the
   ``reset_core`` run at 800 ps in the four-state simulator
   (``grade-bench``) with its failing copy of the RTL.
#. ``ci-outline``: for ``tnr_r2s``, the flow through placement with the
   constraint, floorplan and spare checks, sign-off's early run, the
   abstract check against release 1.3's pin table (``eco/tnr_r13_pins.txt``,
   which ``tnr_r2`` matches) positions aside, with its failing case, and the
   failing cases of the floorplan check (its five faulty copies, the west
   stack lowered into its strip among them) and of the cell check at the
   derivative's figures.

On a clean clone of release 2.2's commit, 6da77e3, ``.ci/run`` passed in
14 minutes (runs/signoff-17).

Layout stages
=============

``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``,
``eco``, ``finish`` and ``views`` each build the level up to that stage.
Every stage keeps its database in the build folder and runs again only when
the content of its inputs changes (the stage before it, its scripts, the
flow settings or the constraints), not their dates. ``build/`` may be a link
to a cache folder. ``make clean`` removes the level's build folder.

The route stage keeps the router's result as ``5_2_route_routed.odb``. The
ECO stage reads it, repairs the last violations and writes
``5_2_route.odb``, which fill and the final report then read.

Sign-off
========

``make signoff`` builds everything from a clean checkout to the routed GDS
and the hand-off views, runs ``signoff run`` on the level's configuration,
then our own checks on the final layout:

* scan shift through every chain and the four-state reset check, both on
  the final netlist,
* the cell check (utilization and SLVT share) and the clock measurement of
  each mode at each corner (skew, balance and the port registers' window),
* the spare islands' reach and chains,
* the drop-in check of the routed abstract against release 1.3's pin table
  (for ``tnr_r2s``, the abstract check against the same table, positions
  aside),
* the tape-out record check of a frozen level's final DEF,
* for the grade, the four-state ``reset_core`` run at 800 ps,
* every mutant proof with its broken setups (``make mutant-proofs``), which
  read only the RTL.

Every part runs even when an earlier one fails, and the target fails if any
did. SIGNOFF OPEN does not fail it, so the verdict must be read in the
output. ``SIGNOFF_ARGS=--release`` applies the release bars, and
``SIGNOFF_ARGS=--record`` renews the level's figures in
``runs/signoff.csv``.

The views
=========

``make views`` writes the hand-off views into the level's ``views`` folder:
the filled GDS, the LEF abstract, Liberty at SS and FF, the final netlist,
SPEF at SS and FF, the SDC of each mode at each corner, and the scan order of
every chain. Each corner's views are written in a session of their own. They
are for the SoC top: the GDS for its merge, the LEF for its floorplan and
router, the Liberty, SPEF and SDC for its timing, the netlist for its
equivalence and gate-level runs, and the scan order for its test program.
None of them is committed. The integration notes say how they were made
and what the top must provide.

All targets
===========

Checks on the design and the placed layout:

==============================  ===============================================================
Target                          What it does
==============================  ===============================================================
``ci``                          the test command (section The test command)
``check-figures``               every level's check figures, frozen levels held to theirs
``bench``                       sign-off's lock, design, bench, coverage and mutants groups
``reset-xcheck``                four-state reset check on the RTL
``check``                       constraint checks of both modes on the placed design
``floorplan-check``             floorplan and scan targets on the placed design
``measure-spares``              spare islands' count, mix, reach and chains
``scan-shift``                  shift simulation through every chain of the placed netlist
``equiv``                       equivalence of the placed netlist and the RTL
``early``                       sign-off's early run on the placed DEF
``mutant-proofs``               formal equivalence runs for sign-off's surviving mutants,
                                every broken setup included
``mutant-proofs-ci``            the same without 25's proof and its broken setups
``dropin-check-placed``         placed abstract against release 1.3's pin table of the product
``abstract-check-placed``       ``tnr_r2s`` only: placed abstract against release 1.3's pin
                                table, which ``tnr_r2`` matches, by name, direction, layer,
                                edge and order, positions aside
``grade-bench``                 ``GRADE=1250`` only: the ``reset_core`` run at 800 ps in the
                                four-state simulator, the stand-in for the coverage row
``ci-grade``, ``ci-outline``    the test command's steps for ``tnr_1250_r2`` and ``tnr_r2s``
``tools``                       the sign-off command, the four tools of tools/README.rst
                                and the flow scripts are installed
==============================  ===============================================================

Failing cases, each of which must fail on a bad input:

==============================  ===============================================================
Target                          Bad input
==============================  ===============================================================
``check-faults``                the four below, on the placed design and, for the reset
                                check, on the RTL
``floorplan-check-faults``      four faulty copies of the placed design (a luma macro
                                flipped, a pixel pin moved to the north edge, the keep-outs
                                removed, a scan flop's scan input cut), and for ``tnr_r2s``
                                the west stack lowered into its strip
``scan-shift-broken``           one scan chain cut
``reset-xcheck-broken``         a copy of the RTL with one ready flop left without reset
``measure-spares-fault``        the four spare islands nearest the middle removed
``dropin-check-broken``         one pin moved by two tracks
``abstract-check-broken``       two pins of one layer exchanged
``grade-bench-broken``          the output port's last-beat flag dropped from the RTL
``measure-cells-fault-placed``  every logic cell placed twice, on the placed design
``measure-cells-fault``         the same on the final layout
``measure-faults``              a port register clocked off the tree, and a third of the LVT
                                cells swapped to SLVT
``views-readback-fault``        a GDS one row taller than the outline
``macro-pins-fault``            FF parasitics with twenty times the capacitance on the port
                                registers' clock nets (needs sign-off's parasitics)
``outline-faults``              for ``tnr_r2s``, the checks that take the derivative's own
                                figures on bad inputs at those figures: the floorplan check's
                                five faulty copies (the west stack lowered into its strip
                                among them), every logic cell placed twice (placed and
                                routed), a GDS one row taller than its outline, and the port
                                registers' clock nets at twenty times their capacitance
==============================  ===============================================================

Layout, sign-off and views:

==============================  ===============================================================
Target                          What it does
==============================  ===============================================================
``synth`` to ``finish``         the layout stages (section Layout stages)
``views``                       the hand-off views (section The views)
``signoff``                     everything to the views, sign-off and our own checks on the
                                final layout (section Sign-off)
``views-readback``              every view read back with OpenROAD, OpenSTA and KLayout as
                                the top would, into ``views/readback.txt``
``dropin-check``                routed abstract against release 1.3's pin table of the product,
                                ``eco/tnr_r13_pins.txt`` or ``eco/tnr_1250_eco1_r13_pins.txt``
``abstract-check``              ``tnr_r2s`` only: the routed abstract against release 1.3's
                                pin table, positions aside
``measure``                     the cell check and the clock measurement of each mode and
                                corner on the final layout
``measure-cells``               the cell check alone: utilization and SLVT share of the final
                                layout
``reset-xcheck-netlist``        the four-state reset check on a netlist given as
                                ``RESET_XCHECK_NETLIST``
``freeze-check``                a frozen level's rebuilt final DEF against its tape-out record
==============================  ===============================================================

Reports. Most read sign-off's results and run after ``make signoff``; the
others build what they need, as noted:

==============================  ===============================================================
Target                          What it does
==============================  ===============================================================
``congestion``                  the router's trial route on the tree database: the tightest
                                area against easy capacity (builds through the tree stage)
``paths``                       the five worst setup paths at SS and hold paths at FF, with
                                clock arrivals
``port-paths``                  the five worst paths from the data inputs and to the outputs
``macro-pins``                  each SRAM's clock lead, hold and setup at its inputs, hold
                                buffers at its pins and its clock gate's enable, and the pixel
                                port registers' lag behind the registers' mean, at SS and FF
``clock-gates``                 every clock gate with its registers' arrivals and spread, each
                                unit's gated and ungated mean, and every gate's gating check
``power-breakdown``             the last sign-off run's power by group, unit, cell class and
                                register, with each SRAM at the level's figure;
                                ``POWER_BASE`` and ``POWER_BASE_DEF`` put another run beside it
``ir-compare``                  the static drop with the flow's and sign-off's settings, one
                                factor at a time
``coverage-probe``              ``GRADE=1250`` only: a copy of sign-off's coverage build with a
                                probe of every clock edge and reset change around the failing
                                beat
``picture``                     the routed layout's picture (``build/LEVEL/LEVEL-routed.png``,
                                builds the views)
``spare-picture``               the placement with the spare islands marked (builds the final
                                layout)
==============================  ===============================================================

Records and tables, written once and committed:

==============================  ===============================================================
Target                          What it writes
==============================  ===============================================================
``freeze-record``               the level's tape-out record, ``eco/LEVEL.digest``
``pin-table``                   ``tnr_r2s`` only: its own pin table for the top,
                                ``eco/tnr_r2s_pins.txt``
``dropin-table``                release 1.3's pin table of a product, from its rebuilt abstract
==============================  ===============================================================
