=============
Design review
=============

The plan was reviewed before design work, with only the requirements and the
plan to go on. The first review of the plan worked concrete cases through it
and recomputed its budgets, and found eight faults (R1 to R8). A second review
of the plan, after those fixes, found four more (S1 to S4). Each fix is now
part of *Daffodil-TNR specification* and *Daffodil-TNR interface*. The last
column names the covering test or run. Every bench run named there passes on
the frozen RTL (sign-off run signoff-01 in ``runs/``), and the flow records
that cover R7 and R8 are in ``runs/``. Bench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Fixed read slots, two per macro and row set in each quad row, cannot
       feed the rows. The last quad row must also load the next block's first
       three rows of both luma sets, four reads on ``u_win_even`` when mv_y is
       even. mv = (0, +3) needs 17 chroma reads against 16 slots, so a block
       takes at least 68 cycles. A change of mv_y parity between blocks (+2
       then +7) overloads one luma macro, and ``u_cur`` at N = 4 needs three
       reads in some quad rows.
     - high
     - Reads on demand, reads before writes, up to four per macro in a quad
       row. The next block's first rows are read in the last quad row. Luma
       sets of N + 2 rows with the clamp applied by index, chroma block-vector
       set of two rows in use and two loading. ``ref_ready`` falls while a
       holding register is full.
     - ``vectors``: mv (0, +3) on every block, mv_y alternating +4/+7 and
       +7/-8, a mix of (+3, -5), (0, 0) and (+2, -4), and +8 and -8 on both
       axes, each bit-exact with ``cycles_per_block`` at most 64. An
       assertion that every row a quad uses was loaded before it issues.
   * - R2
     - The chroma store held one block. The next block's first chroma pair
       arrives about 13 cycles after its first issue (cycle 77), before the
       previous block's chroma word 0 can leave (cycle 78), so either the
       issue waits (about 79 cycles a block) or the word is overwritten under
       backpressure.
     - high
     - Chroma store as a ring of at least five words, credits counted in
       quad rows.
     - ``workload`` (``cycles_per_block`` at most 64). ``backpressure``:
       ``out_ready`` dropped for 1 to 16 cycles starting at every cycle from
       luma word 6 to chroma word 3, with random valid gaps, bit-exact.
   * - R3
     - Tables copied at the next block's first issue are read by the previous
       block's last quads, which are still in the alpha stages. A four-word
       table update can also straddle a block start, so one block gets a
       mixed table.
     - medium
     - CTRL.COMMIT. The core takes the staged set at a block start, each
       consumer stage loads its working copy when the block's first quad
       reaches it, and the descriptor fields travel with each quad.
     - ``commit``: alpha table from all 0 to all 64 with a commit between
       blocks A and B, checking A's last quad row. Random table writes swept
       across block starts, with and without commit, each block matching the
       model with one table set.
   * - R4
     - Framing by beat count never recovers. A current block of 11 beats
       shifts every later block by one beat, and the last block never
       completes, so the DMA can hang. ``core_rst_n`` alone at ref beat 23
       leaves the counts 23 beats off for good.
     - medium
     - Blocks end at their last flag. A short block is padded with zero
       beats and a long one drops beats up to its last. Both are counted and
       flagged. After ``core_rst_n`` alone the DMA restarts both streams at a
       block boundary.
     - ``framing``: a short current block, a 49-beat reference block, and
       ``core_rst_n`` alone at ref beat 23 with the DMA model restarting at a
       block boundary. Later blocks bit-exact, each counter steps by one, no
       hang.
   * - R5
     - With ``core_rst_n`` alone, an AXI read of a counter is answered from
       logic in reset. With ``cfg_rst_n`` alone the core copies the reset
       tables at the next block start and silently changes the video.
     - medium
     - Counters and status in the cfg domain, fed by event counts from the
       core. The core takes tables only at a commit, never because of a cfg
       reset.
     - ``reset_core``: a read of each counter and a write-1-to-clear of
       STATUS in every cycle of a core reset and in the first cycle after it.
       ``reset_cfg``: ``cfg_rst_n`` alone in mid-traffic, every block checked.
   * - R6
     - A reset asserted 300 ps after an edge leaves ``ref_ready`` high until
       the next edge, since the ready flip-flop resets synchronously. The DMA
       hands over a beat at that edge while the logic behind the port is in
       reset. The AXI ready outputs behave alike.
     - medium
     - Superseded by S3. Ready and valid now fall after the second clock
       edge that sees the reset low, one edge before the logic enters reset,
       and a beat taken before that is lost with the reset.
     - ``reset_core``: the reset asserted at random points of a cycle with
       valid and ready high. Ready is low after the second edge, and no beat
       is taken later.
   * - R7
     - The size limit of 94,000 cells lets synthesis hold 141,000 cells, three
       times the planned 47,000.
     - medium
     - None. The limit is twice the estimate on purpose, since synthesis
       settings alone move the count by half. The planned size is held by
       choosing SAD_N after the first synthesis. That gave SAD_N = 4 and a
       planned size corrected to about 42,500 placed cells, against which
       the placed count is reported.
     - First synthesis, cells for each SAD_N, in runs/synth-sad-n.rst.
   * - R8
     - Port registers at the far end of the south edge are about 300 um from
       the macros, not 200 um.
     - low
     - Figure corrected to 300 um, about 250 ps at the slow corner, with a
       second register stage allowed.
     - Placed timing of the port-to-macro paths at the slow corner, in
       runs/place-01.rst.
   * - S1
     - A bank released after its block's sixth quad row can be overwritten
       too early. With the output stalled in the seventh quad row the issue
       stops, and the DMA fills the released bank with the next-but-one
       block while rows 13 to 15 of the stalled block are still to be read.
     - high
     - A bank is released only once its block's last read has been issued,
       normally in the seventh quad row, never by a count of quad rows.
     - ``release``: output stalled at the seventh quad row while the DMA
       keeps sending, every block bit-exact.
   * - S2
     - After ``core_rst_n`` alone the core's working tables are back at
       their reset values (alpha 64, no filtering) while the registers hold
       the programmed set and COMMIT reads 0. The video passes unfiltered
       until software commits again.
     - medium
     - The cfg domain sets COMMIT while it sees the core in reset, so the
       first block after it takes the programmed set. Software finishes a
       half-written set (withdraw, write, commit) before the streams restart.
     - ``reset_core``: programmed tables, a core reset in mid-traffic, and
       the first block after it checked with the programmed set.
   * - S3
     - The fix of R6 gates ready and valid with the asynchronous reset, so a
       reset pin edge reaches ``ref_ready`` and the AXI ready outputs within
       a cycle through an untimed path. The DMA and the AXI master can catch
       the change in their setup window. The minimum reset length did not
       count the synchronizer's latency.
     - medium
     - Three flip-flops synchronize both the assertion and the release.
       Ready and valid are gated one edge before the logic reset, and the
       minimum lengths (four cycles of each domain's clock) count that
       latency.
     - ``reset_core``, ``reset_cfg`` and ``reset_both``: each reset at its
       minimum length at random points in traffic and at both phases of
       cfg_clk, ready and valid checked low after the second edge and high
       again after the third edge of the release, with an access in the
       first cycle after it. The four-state reset check
       (``tests/reset_xcheck``) starts from an unknown and from random
       states.
   * - S4
     - A commit takes effect at the next block start, anywhere in a frame,
       so per-frame chroma gains written during a frame split that frame
       between two gain sets.
     - low
     - Descriptor bit 19 is frame_start. With CTRL.FRAME_SYNC = 1 a pending
       commit waits for a block that carries it.
     - ``commit``: a commit with FRAME_SYNC set, written in mid-frame, taken
       at the next frame's first block.

The first review also checked and found sound: the outline of 239.8 x 119.9
um with a 26 um strip under each macro stack (since set from the first
synthesis to 234.36 x 117.18 um with a 21.3 um strip), macro orientations that bring
all four read ports to the middle of their stacks, 809 south pins at 0.30 um
pitch, about 538 ps inside a pixel port and 824 ps inside an AXI port, about
600 ps after a macro read, the 17:1 luma shift inside the window for vectors
up to 8, the blend range without a clip, the 28-bit alpha index product, and
the chain balance of 15 core chains and one cfg chain.

Findings on the signed-off layout
=================================

Reading the constraints, flow scripts, records and testbench of the first
signed-off layout (signoff-02) against the complete locked limits found
seven more points (T1 to T7). None needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The lock and the outline goal were not judged in a clean checkout
       without the locked limits beside it.
     - medium
     - Limits copied in again, and ``make signoff`` run with the lock beside
       the checkout.
     - signoff-03, signoff-04: lock and goals pass.
   * - T2
     - The reset runs place a reset at random offsets, so no run steps it
       across the cycles of a transfer between the two clocks.
     - medium
     - The Resets section gives the exact outcome at each edge.
     - ``reset_cross``: 290 cases over the commit, counter and core-in-reset
       crossings.
   * - T3
     - Three control mutants survive the sign-off draw, argued equivalent
       only by reasoning.
     - low
     - Formal equivalence runs with the state each needs. Revision 2's
       survivors are 98 and 107 at the default seed and 25 at seed 2. 25
       only moves the reference port's bank count from beat 0 to beat 16,
       and the count is read only at beat 0.
     - mutants-01, mutants-02 (25, proven at a cut point with one helper
       level, and two mutants that fail the same proof), ``make
       mutant-proofs``.
   * - T4
     - West of ``u_win_chroma`` global route keeps about one track of margin
       (120% of easy capacity), so a metal ECO would start from no room.
     - medium
     - The legalizer took the 50% pin bands as full blockages and piled the
       cells at their edge, and macro input hold buffers crowded the same
       rows. The bands are soft after global placement and the macros are
       clocked 60 ps early.
     - layout-band-01: 109%, none over 115%.
   * - T5
     - The flow's static drop (2.16%) and sign-off's (0.49%) differ by more
       than their power explains.
     - low
     - The flow used the timer's default activity. Sign-off's workload figure
       answers the limit; the grid stays.
     - ir-grid-01, ``make ir-compare``.
   * - T6
     - The records give WNS and TNS but no paths.
     - low
     - Five worst setup and hold paths on record, with units, depth and
       wire share.
     - signoff-04, ``make paths``.
   * - T7
     - The planned size of 47,000 cells no longer matches the chosen SAD_N.
     - low
     - Planned size corrected to about 42,500 placed cells.
     - *Daffodil-TNR specification*, section Sizes; synth-sad-n.

Speed grade 1.25 GHz
====================

A review of the plan for the 1.25 GHz grade, against the requirements and the
grade's limits, looked for faults at the budgets, the limits and the mode
changes, and found five (G1 to G5). The fixes are part of the grade's build,
and the runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The pixel and AXI budgets leave 397 and 542 ps inside the block after
       the 28 ps uncertainty. On 1.0's layout ``out_ready`` keeps about
       10 ps at 800 ps, so a tree that moves the registers' mean by 10 ps
       fails it, and 11 ps the other way fails the ``cur_data`` hold.
     - high
     - Port registers balanced to the grade's mean (within 11.2 ps, window
       40 ps). The output port's clock gate is split and tapped lower, which
       gives the ``out_ready`` gate check 23 ps more clock. No handshake
       input needed a register or a copy at its pin.
     - signoff-06: port paths, handshake inputs at +72.0 to +82.8 ps of
       setup, ``cur_data`` hold +9.2 ps, and the clock measure's port window.
   * - G2
     - With 1.0's design description the bench and the power workload would
       run at 941 ps, and both SDCs would bound the resets at 941 ps.
     - high
     - ``design_1250.json`` with clocks of 0.800 and 1.600 ns. Both periods
       and the reset bound reach the constraints as mode variables.
     - signoff-06: power and drop judged, sdc passing in both modes.
   * - G3
     - Both grades in one build folder would delete each other's database,
       rebuild 1.0 with the grade's settings and give both sets of views
       the same names.
     - high
     - ``GRADE=1250`` selects the build folder, design description, flow
       settings (``flow/config_1250.mk``), constraint values and view names.
       1.0's values are the defaults, and no RTL parameter was needed.
     - signoff-06: ``make signoff`` with no variable rebuilt 1.0 and passed
       its record check against the committed figures.
   * - G4
     - The grade draws more power, so 1.0's share of the 2% drop left to the
       top no longer holds.
     - medium
     - The grade's own drop and share are given in *Daffodil-TNR integration
       notes*, section Speed grade 1.25 GHz.
     - signoff-06: 47.6 mW, 0.58% at TT and 0.71% at SS.
   * - G5
     - A grade closed a few ps above zero would hand the top views that fail
       at 800 ps, since the views' own extraction read setup 7 ps lower in
       1.0.
     - medium
     - The grade's views are timed at 800 ps as the top reads them.
     - signoff-06: read-back setup +32.4 ps at SS and hold +11.0 ps at FF.

Spare cells and metal-only ECO 1
================================

A review of the plan for the spare cells and ECO 1 read it against the
requirements, the interface document, the register RTL, the flow scripts and
the sign-off command's rules for frozen databases and ECOs, and found five
faults (E1 to E5). The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The bench expects ID 0x544E5201 in every run that reads it, compares
       STATUS with five bits and clears it with 0x1F, so with OUT_STALL set
       after any stall most of its twelve runs fail on the ECO's RTL, and no
       run can be added.
     - high
     - The bench changes in ``eco/bench.patch``, written from the revised
       register map in *Daffodil-TNR interface* apart from the RTL patch,
       with the OUT_STALL and ID cases folded into existing runs. The tree's
       ``tb/`` is unchanged.
     - eco1-01: the patched bench passes on the patched RTL and fails on the
       base RTL (runs listed there); signoff-08: bench, coverage and mutants
       on the patched RTL.
   * - E2
     - A configuration must include the locked limits file of its own name,
       and the lock held only ``tnr`` and ``tnr_1250``, so the ECO's
       configuration would fail the lock check.
     - high
     - ``signoff/tnr_eco1.limits.toml``, the 1.0625 GHz limits unchanged,
       which ``signoff/tnr_eco1.toml`` includes.
     - signoff-08: lock passes for ``tnr_eco1``, in CI too.
   * - E3
     - The routed database comes before the routed hold repair and the fill,
       so an ECO started from it adds and moves cells against a layout that
       is not the one on the masks.
     - high
     - The ECO starts from the base's final DEF, after its routed repair and
       fill, and refuses to start unless that DEF matches the committed
       digest ``eco/base.digest``.
     - eco1-01: ``make ECO=1 eco-digest-broken`` refuses a base with one
       cell moved; signoff-08: frozen and the ECO's goals of no cell added,
       removed, moved or resized.
   * - E4
     - The ECO's nets lie near the north edge where the core_clk root
       enters, and a plain detailed route moves neighbouring wires and clock
       trunks, which the frozen clock-tree check does not compare.
     - high
     - Only the ECO's nets are routed, on M2 to M5, in a session where every
       other net is held as special wiring, and their wiring is copied into
       the patched DEF. A goal bounds the rerouted nets to the ECO's own,
       and the frozen check holds M6 to M9 unchanged.
     - eco1-01: the DEF differs from the base only in the ECO's 31 nets;
       signoff-08: nets_rerouted and frozen layers.
   * - E5
     - The listed mix on a 25 um grid gives about 35 islands and 0.9% of the
       cells, not the planned 1.5%.
     - low
     - A grid of at most 20 um with fourteen cells an island, two of them
       flip-flops: 57 islands and 1.86% of the placed cells, since the grid
       that keeps every cell within 14 um of an island needs that many.
     - spares-01: ``make measure-spares``, 13.7 um at most from a cell to
       an island.

ECO 1 on the 1.25 GHz base
==========================

A review of the plan to put ECO 1 on the grade's frozen base read it against
the requirements, the released ECO scripts, the grade's flow settings and run
records, and the sign-off command's rules for frozen databases, and found four
faults (H1 to H4). The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The grade's tree step splits every clock gate with more than 192
       registers, so its final netlist has 193 gates against 161 in any
       synthesis. Every register behind a copy resolves to another gate on the
       two sides, and the logic step stops with 4,961 registers on a changed
       clock.
     - high
     - A copy counts as its original where the master, the clock root and the
       buffered enable and test-enable nets agree. A copy with any other
       enable stays apart, and its registers show as changed.
     - eco1-1250-01: the step on the grade's base against its own synthesis
       reports 0 registers changed (``eco-logic-unpatched``), and a copy with
       a moved enable is refused (``eco-gate-copy-broken``); ECO 1's patch is
       byte-identical.
   * - H2
     - The patched copy of the sources carried ``design.json`` (941 ps), so
       sign-off's bench, coverage and power workload would run at 941 ps
       while the constraints time 800 ps, and the grade's own coverage failure
       would never be met.
     - high
     - The ECO scripts take the base's design description, flow
       configuration, build folder, periods, record and names as parameters,
       and ``GRADE=1250 ECO=1`` copies ``design_1250.json``.
       ``flow/check_periods.py`` fails when the level's description, limits,
       modes and build disagree.
     - eco1-1250-01: ``eco-periods`` passes at 800 ps and
       ``eco-periods-broken`` refuses ``design.json`` for the grade (in CI
       too); coverage meets the grade's failure at 800 ps.
   * - H3
     - No digest of the grade's release 1.2 database existed, and one taken
       after the scripts are shared passes by construction, so a rebuild that
       differs from the masks would get metal that does not fit.
     - high
     - ``eco/base_1250.digest`` was written from release 1.2's signed-off
       build folder before any script changed, and ``eco/eco1.digest`` from
       ECO 1's. The grade's ECO refuses any other base.
     - records-01: the grade's record equals a clean rebuild of 2a192bf at
       six threads (117,509 components, 44,986 nets); signoff-11: the
       clean-checkout rebuilds match both records.
   * - H4
     - ``tnr_eco1``'s worst hold at FF is +9.9 ps, under the flow's repair
       margins, so a repair step triggered by a margin puts a spare buffer into
       that path when ECO 1 is rebuilt, and its goal of 30 rerouted nets fails.
     - medium
     - The repair acts only on paths through the ECO's cells and nets with
       slack below zero, at the corner being repaired and with the ECO's own
       extraction, and uses free spare buffers or inverter pairs alone.
     - signoff-10: the repair reports nothing changed on both ECOs, and
       ``tnr_eco1``'s final DEF matches ``eco/eco1.digest``;
       ``eco-repair-case`` shows the step acting on a stricter hold case.

Revision 2: ECO 1 in the RTL and power recovery
===============================================

A review of the plan for revision 2 read it against the requirements, the
limits, the SRAM and clock-gate RTL, the tree step, the fakeram Liberty, the
run records of the tree, the SRAM pins and the mutants, and the sign-off
command's rules on locks, goals, power and mutants, and found four faults
(P1 to P4). The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The tree step takes each macro clock pin off its net and hangs the
       macro through its BUFx12 on an ungated tree net 60 ps ahead of the
       registers' mean. With a gate in front, the pin's net is the gate's
       output, so the step either stops, leaves the gate without load, or
       hangs the gate as a plain sink, and the pin arrives after the
       registers. The lead serves the macros' input hold at FF (50 ps in
       their Liberty plus 8 ps); without it 209 hold buffers once filled the
       pin bands.
     - high
     - The gate sits ahead of the macro's BUFx12. The tree step takes the
       gate's clock pin off the clock, and afterwards hangs the gate, with the
       buffer on its output, on the ungated net that brings the macro pin to
       its target, through a feed buffer where the net is far and with
       balance buffers where it is early.
     - macro-clock-01: the first trial left ``u_win_odd`` 30 ps after the
       registers at FF with 53 hold buffers at its pins, which ``make
       macro-pins`` fails; with the fix every pin leads, hold at the macro
       inputs is positive at FF with no hold buffer on a macro pin, and the
       gates' enables have over 200 ps of setup at SS (signoff-12).
   * - P2
     - New enables bring mutants that the locked bench can't catch: an enable
       held high loads data that nothing uses, and a proof of about a minute
       leaves it undecided, so it counts as a survivor against a bar that
       already has three.
     - medium
     - Twelve ``[[fault]]`` entries plant, for each macro, the gate enable
       held low and the read term and the write term dropped, and the bench
       must fail on each. Other registers are gated only where the stage that
       reads them picks the same data with the same valid. The mutant group
       ran on each change and again with seed 2.
     - signoff-12: faults 12 of 12; mutants 30 of 30 and 18 of 20 (survivors
       98 and 107, both older than revision 2, proven by ``make
       mutant-proofs``); seed 2: 29 of 30 and 20 of 20 (survivor 25, which
       also survives on release 1.3's RTL at that seed, proven equivalent in
       mutants-02); the one enable held
       high that was drawn (``g_cur_half[0]``) was set aside as an unused
       read, and no draw held a macro gate open (power-02).
   * - P3
     - The fakeram Liberty charges 1.345 pJ at every clock edge, 11.45 of the
       macros' 12.09 mW, with chip enables high in 45 to 51% of the cycles,
       so gating the macro clocks alone saves about 6 mW and would meet a
       34.5 mW goal. A compiler SRAM draws far less on an idle edge.
     - medium
     - A second goal on the power outside the macros (``power_mw`` less
       ``macro_power_mw``, at most 17.5 mW against 18.59 mW), the total goal
       at 34.0 mW, and a release note that gives the macro gates' saving
       apart from the logic's and the total with and without the idle-edge
       energy.
     - power-01, power-02: the saving of each change on a full layout;
       signoff-12: both goals met; doc/release-2.0.rst gives the split.
   * - P4
     - Tags do not reach the repository, so ``v1.3`` names nothing on a clean
       clone, and once the lock holds revision 2's bench and limits, sign-off
       at c007690 fails its lock group at all four levels.
     - medium
     - The README names commit c007690 and gives the recipe: a clean
       checkout of it with release 1.3's locked files beside it as its lock.
     - records-02: the recipe run once for the four levels; verdicts as in
       signoff-11 and every final DEF equal to its record in ``eco/``.

Revision 2 of the 1.25 GHz product
==================================

A review of the plan for the grade's revision 2 read it against the
requirements, the draft limits, the power and macro clock records, the
grade's tree and sign-off records, and the Makefile, and found five faults
(Q1 to Q5). The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - Only the macro gates were to be judged at 800 ps, but revision 2 added
       eleven logic gates, among them one for each half of ``u_select``'s 960
       stage-1 flops, each above the grade's split size of 192, and their
       enables are captured at gate clock pins that lead their launching
       flops.
     - high
     - Every gate is judged on the grade's first layout before any RTL stage:
       ``make clock-gates`` now gives each gate's gating check (setup at SS,
       hold at FF, failing on a negative one) beside the gated means of the
       units, compared with release 1.3's grade read by the same script.
     - grade-gates-01: 206 gates, worst gating setup +68.1 ps at SS and hold
       +59.7 ps at FF; each stage-1 half split into three gates; the check
       fails at a 700 ps period. No RTL stage was needed.
   * - Q2
     - Nothing automatic protected revision 2's freeze: the Makefile, the
       split and the macro step serve both levels, and the digest of
       ``tnr_r2`` was checked only by a target outside ``make signoff``.
     - high
     - Grade-only settings sit in ``flow/config_1250.mk`` and behind
       ``GRADE`` with revision 2's values as defaults; no layout script
       changed. ``make signoff`` checks the final DEF of every frozen level
       (``tnr_r2``, and ``tnr_1250_r2`` once frozen) against its record.
     - signoff-15: ``make signoff`` for ``tnr_r2`` on a clean checkout after
       the grade's last script change; the digest check fails on a DEF with
       one filler moved (signoff-14).
   * - Q3
     - The plan froze the grade only once signed off, which cannot happen,
       since the locked bench fails ``reset_core`` in the coverage build at
       800 ps.
     - medium
     - The grade is frozen with ``eco/tnr_1250_r2.digest`` once every other
       item passes, with a ``tool:`` row in ``signoff/pending`` and the
       four-state bench at 800 ps as its stand-in; the README and release
       note say it is not signed off.
     - signoff-14: OPEN on that row alone, the coverage probe shows the
       missed falling edges; signoff-15: the ``--release`` run fails on the
       row alone.
   * - Q4
     - The hold margin was placed on the wrong paths: the grade's worst hold
       paths are pixel inputs into ``u_port_in``, captured after the
       registers' mean, and a mean 10 to 15 ps earlier against the port
       registers would fail hold at hundreds of inputs.
     - medium
     - ``make macro-pins`` gives the pixel inputs' port registers' lag
       behind the registers' mean and fails at FF above release 1.3's
       grade's 2.7 ps plus 5 ps; the record compares port paths at FF with
       release 1.3's grade.
     - grade-gates-01: lag 2.1 ps at FF (bound 7.7 ps), the check fails with
       a 1.0 ps bound; signoff-14: worst pixel input hold +13.3 ps against
       +20.7 ps, at the hold repair's margin, cause given.
   * - Q5
     - The project's IR drop comparison and power breakdown counted 2.5 mW a
       macro, which would read the grade's power outside the macros 2.0 mW
       low, more than the goal's margin.
     - medium
     - Both take the level's SRAM power from its limits
       (``flow/level_figure.py``), and the breakdown stops unless its totals
       equal sign-off's ``power_mw`` and ``macro_power_mw``.
     - power-03: release 1.3's grade at 3.0 mW matches sign-off, and at
       2.5 mW the script stops; signoff-14: the grade's totals equal
       sign-off's.

Revision 2 in a smaller outline
===============================

A review of the plan for the derivative ``tnr_r2s`` read it against the
requirements, the draft limits, the floorplan, pin, grid and spare scripts,
and the congestion, macro clock and drop records, and found four faults. This
review numbers them S1 to S4 of its own; they are not the S rows of the
second review above. The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The draft goal bounded the die's area but not its shape, so a wider,
       flatter die of 224 x 98 um (21,952 um2) would pass it while fitting no
       2:1 slot. Also 80% of 27,462.3 um2 is 21,969.8 um2, not 21,970.
     - high
     - The limits hold ``die_area_um2`` at most 21,969.8 um2 and a goal
       ``die_aspect`` (``die_width_um / die_height_um``) between 1.999 and
       2.001. The outline script keeps the die 2:1 by construction, and the
       floorplan check holds the placed die to 2:1 as well.
     - signoff-16: die 209.52 x 104.76 um (21,949.3 um2, aspect 2.000), both
       goals pass.
   * - S2
     - The block could take more of the static drop than it leaves to the
       top: the same power in 80% of the area with fewer M9 straps for the
       top to feed, so a block drop of 0.8% would pass sign-off's 2% and leave
       the top 1.2%.
     - medium
     - Sign-off judges the drop against the requirements' 2%, and the
       integration notes give the share that the derivative leaves to the
       top. The 0.5% block share is the project's own split, so it was not
       locked.
     - signoff-16: 0.40% on each rail, fed by 19 M9 straps a rail against
       ``tnr_r2``'s 21; the integration notes, section Revision 2 in a
       smaller outline, leave the top 1.5% and name the 19 straps it must
       feed.
   * - S3
     - ``tnr_r2``'s south row (five M5 tracks to x = 195 um) would put 83
       pins under ``u_win_chroma``, among them every ``cur_desc`` bit and
       every handshake, and 42 in its pin band, while the strips under the
       stacks shrink to 8.86 um. The north row would end inside ``u_cur``'s
       band.
     - high
     - The south row keeps the DMA's order from the west corner at four M5
       tracks (0.192 um) and ends at x = 156.2 um, clear of the east band at
       165.2 um. The north row takes ten tracks a pin and ends at
       156.1 um. The choice was judged at global route against three tracks
       between the bands.
     - outline-01: trials 1 and 2 at global route; ``make OUTLINE=small
       abstract-check`` compares every pin with ``tnr_r2``'s table by name,
       direction, layer, edge and order, and fails with two pins exchanged
       (CI).
   * - S4
     - The project's floorplan, cell and view checks were fixed to
       ``tnr_r2``'s outline (46% starting, 51.5% placed, 60% at most routed,
       an 18 um strip, a 234.36 x 117.18 um view), and the port-lag bound of
       ``make macro-pins`` existed only for the grade. Changing the shared
       defaults would loosen the frozen levels' guards.
     - medium
     - The derivative's figures sit in ``flow/config_r2s.mk`` (380 rows,
       57.7% starting, at most 70% placed and routed, a strip of 8.8 um, a
       209.52 x 104.76 um view, a lag bound of 6.2 ps, ``tnr_r2``'s 1.2 ps
       plus 5), and the checks read the level's settings. ``tnr_r2`` and
       ``tnr_1250_r2`` keep their own.
     - ``make check-figures`` (CI) prints every level's figures and fails
       if a frozen level's figures change; ``make OUTLINE=small outline-faults``
       shows each check failing at the derivative's figures: the west stack
       lowered into its strip, every logic cell placed twice, a GDS one row
       taller, the port registers' clock nets at twenty times their
       capacitance.
