# Daffodil-TNR

Daffodil-TNR is the motion-compensated temporal noise reducer of the
conferencing SoC's camera path. It filters 8-bit NV12 video one 16x16 luma
block at a time, with the block's 8x8 CbCr pairs. For every 2x2 luma quad it
compares the current block with the previous output frame at the zero vector
and at the block's own vector, picks the better one by SAD, and blends the
current pixels into it with a weight from a programmable noise curve and alpha
table. It takes one quad per cycle, 64 cycles a block, at 1.0625 GHz, and in
the 1.25 GHz speed grade at 1.25 GHz from the same RTL.

The block is one flat level, `tnr`, on ASAP7 with four 64x256 SRAM macros,
three 256-bit valid/ready pixel ports to the tile DMA on the south edge, and a
32-bit AXI4-Lite register port on the north edge.

![Routed layout](doc/images/tnr-routed.png)

The picture is the routed layout of sign-off run signoff-04 (commit
a7d5131), drawn by `make picture`. The luma window macros stand at the west
edge, the current-block and chroma macros at the east edge, and the pixel pins
along the south edge. The 1.25 GHz grade's routed layout, from run signoff-06
(commit d2e98ab), is [doc/images/tnr_1250-routed.png](doc/images/tnr_1250-routed.png).

## Status

This is release 1.1, commit 51c9049 (tag `v1.1`), described in the
[release note](doc/release-1.1.rst). It adds the 1.25 GHz speed grade
(`GRADE=1250`: core_clk 800 ps, cfg_clk 1,600 ps) beside release 1.0, from
the same RTL, outline, pins, SRAMs, modes, scan chains and port budgets. RTL
is frozen with the outline 234.36 x 117.18 um (see
[the specification](doc/spec.rst), section Floorplan).

Release 1.0 (941 ps) is unchanged. On a clean checkout of the release commit
with the locked limits beside it (run signoff-07), `make signoff` with no
variable rebuilds its layout and gives **SIGNOFF PASS** with its record check
passing against the figures committed for release 1.0, and `signoff run
--release` passes with nothing open. Its table below keeps the figures of
signoff-04 (commit a7d5131), which the rebuild reproduces exactly. Later
commits change only documents and records.

The 1.25 GHz grade meets every limit that sign-off judges, and the project's
own checks pass, but its verdict is **SIGNOFF OPEN**, not PASS: one run of
sign-off's line-coverage build of the bench fails at 800 ps because that
build misses a clock edge (a `tool:` row in `signoff/pending`, explained
under Open items), so `signoff run --release` on the grade fails on that row
alone. The stand-in is `make GRADE=1250 grade-bench`. Its figures are from
run signoff-06 (commit d2e98ab), which recorded them with `--record`, and the
clean-checkout run signoff-07 reproduced every one of them.
Figures from paths through the SRAMs rest on their typical-only timing view
and are estimates.

### Release 1.0, 1.0625 GHz

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 941 ps | setup slack +44.4 ps | signoff-04, a7d5131 |
| hold, FF | 0 ps | +11.0 ps | signoff-04, a7d5131 |
| cfg_clk | 1,882 ps, core_clk / 2 | met in both modes | signoff-04, a7d5131 |
| scan shift, 16 chains at 100 MHz | met | setup +289.7 ps at SS; shift simulation through all chains passes | signoff-04, a7d5131 |
| pixel port budgets | 375 ps each way | met (timing check `slack`) | signoff-04, a7d5131 |
| AXI4-Lite port budgets | 1,030 ps each way | met | signoff-04, a7d5131 |
| throughput | 64 cycles per block | 64 | signoff-04, a7d5131 |
| SLVT share | at most 25% of cells | 1.61% | signoff-04, a7d5131 |
| outline | die 234.36 x 117.18 um, fixed at RTL freeze | 27,462.3 um2 (goal met), 53.0% placed utilization | signoff-04, a7d5131 |
| placed cells | about 42,500 (planned, corrected from the first synthesis; first estimate 47,000) | 41,809 | signoff-04, a7d5131 |
| static IR drop, macros at 2.5 mW | 2% per rail | 0.44% VDD, 0.49% VSS | signoff-04, a7d5131 |
| power, workload at TT | none | 40.0 mW (estimate) | signoff-04, a7d5131 |
| global-route margin | no overflow | tightest area 109% of easy capacity, none over 115% | signoff-04, a7d5131 |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-04, a7d5131 |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | signoff-04, a7d5131 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20; the 3 survivors proved equivalent | signoff-04, a7d5131; mutants-01 |

### 1.25 GHz grade

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 800 ps | setup slack +38.1 ps | signoff-06, d2e98ab |
| hold, FF | 0 ps | +9.2 ps | signoff-06, d2e98ab |
| cfg_clk | 1,600 ps, core_clk / 2 | met in both modes | signoff-06, d2e98ab |
| scan shift, 16 chains at 100 MHz | met | setup +199.9 ps at SS; shift simulation through all chains passes | signoff-06, d2e98ab |
| pixel and AXI port budgets | 375 and 1,030 ps each way | met; handshake inputs keep 72 to 83 ps of setup | signoff-06, d2e98ab |
| throughput | 64 cycles per block | 64 | signoff-06, d2e98ab |
| SLVT share | at most 25% of cells | 5.28% | signoff-06, d2e98ab |
| outline | 1.0's die, 234.36 x 117.18 um | 27,462.3 um2 (goal met), 52.8% placed utilization | signoff-06, d2e98ab |
| placed cells | about 42,500, ceiling 85,000 | 41,413 | signoff-06, d2e98ab |
| static IR drop, macros at 3.0 mW | 2% per rail | 0.53% VDD, 0.58% VSS (0.71% at SS) | signoff-06, d2e98ab |
| power, workload at TT | none | 47.6 mW (estimate) | signoff-06, d2e98ab |
| global-route margin | no overflow | tightest area 108% of easy capacity | signoff-06, d2e98ab |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-06, d2e98ab |
| coverage | 90% lines and branches | open: the coverage build fails one run at 800 ps (tool row); 99.8% and 99.2% at 941 ps on the same RTL | signoff-06, d2e98ab |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | signoff-06, d2e98ab |
| views at 800 ps as the top reads them | setup and hold met | setup +32.4 ps at SS, hold +11.0 ps at FF | signoff-06, d2e98ab |

## Open items and known weaknesses

- The 1.25 GHz grade is SIGNOFF OPEN on one item. Sign-off's line-coverage
  build of the bench fails `test=reset_core` at 800 ps: with equal clock
  halves the bench asserts a reset exactly on a falling clock edge, and that
  build then runs none of the processes waiting on the edge, so the bench's
  output sampler keeps a stale `out_last`. The plain bench build, the same
  build at other periods and the four-state simulator pass the run, and the
  design's outputs match the 941 ps run cycle for cycle (runs/signoff-06.rst,
  section Coverage at 800 ps). The bench is locked, so the item is a `tool:`
  row, and the grade's `--release` run fails on it. Line and branch coverage
  at 800 ps is not reported.
- The grade's hold at FF is +9.2 ps against +11.0 ps in 1.0, on the
  `cur_data` inputs into the current-frame entries. The ECO aims at 14 ps in
  the flow's extraction, which sign-off reads about 5 ps lower there.
- Both grades are limited by the `u_sad` row sums fed from `u_select`, with
  the capture clock 13 to 35 ps ahead after the reconvergence credit, since
  the two units' clock gates hang on different branches near the root
  (runs/grade-tree-01.rst). No skew was added on purpose.

- The design is smaller than first estimated: 33,337 cells after synthesis
  and 41,809 placed at `SAD_N` = 4, the largest patch that the specification
  allows (runs/synth-sad-n.rst). The planned size is corrected to the
  measured one, about 42,500 placed cells. No logic was added.
- Three control mutants survive sign-off's own proof of about a minute. Our
  formal runs prove each of them equivalent to the RTL (runs/mutants-01.rst),
  but sign-off still counts them as survivors.
- The macro clock pins arrive 73 to 83 ps ahead of the registers' mean at SS,
  on purpose, and the clock search meets its target only within about 12 ps.
  The SRAM clock pins themselves see 36.6 to 38.0 ps of slew at SS with
  sign-off's parasitics in both grades. The 64.6 ps that release 1.0 listed
  was the input of the buffer beside `u_win_odd`, at the end of a wire of
  about 100 um from the tree (64.8 ps now in 1.0, 61.6 ps in the grade),
  over the flow's 60 ps aim for clock nets; sign-off's clock slew figure
  is 33 to 35 ps at TT.
- The hand-off views' own extraction reads setup about 6 to 7 ps lower and
  hold 1 to 2 ps higher than sign-off's parasitics in both grades (the
  integration notes). The grade's views still pass at 800 ps.
- The static drop is computed with every M9 strap as an ideal source, so the
  top's share of the 2% must cover how it reaches those straps.
- The four-state reset check's runs from a random start put the whole block
  in two states, so only its run from an unknown start tests for unknown
  outputs; the random runs show that any start reaches idle and passes a block.
- The bench's fill-time check allows 56 cycles for a reference window with
  its holding stalls; the specification estimates about 53 and the RTL takes
  53. The margin is our own choice.
- An event at A3 of a core reset is lost, and one at the edge before it counts
  only when A3 is a rising edge of cfg_clk (doc/interface.rst, section Resets).
  The reset_cross run checks both outcomes. It checks the registers after each
  crossing has settled, not during it.
- The SRAM macros have a typical timing view only and no layout of their own,
  so their paths, the power and the IR drop are estimates, and the top's GDS
  merge must bring the memory layout.

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD with OpenSTA, Yosys with SBY, ABC and Z3, KLayout,
Verilator, and the four tools named in [tools/README.rst](tools/README.rst),
which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench through sign-off with coverage and mutants, the four-state reset check, the flow through placement with its constraint and supply checks, the floorplan and scan checker, the scan shift simulation, the equivalence check of the placed netlist, and sign-off's early run; then for the 1.25 GHz grade its placement, constraint checks, sign-off's early run and the bench's core reset run at 800 ps in the four-state simulator |
| `make signoff` | everything from a clean checkout to the routed GDS and the hand-off views, then the full sign-off and our own checks on the final layout |
| `make views` | the hand-off views in `build/tnr/views`: filled GDS, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS and FF, the SDC of each mode at each corner, and the scan order of every chain |
| `make views-readback` | reads every view back with OpenROAD, OpenSTA and KLayout, as the top would, into `build/tnr/views/readback.txt` |
| `make congestion` | the router's trial route on the tree database: the tightest area against easy capacity |
| `make paths`, `make port-paths` | the five worst setup paths at SS and hold paths at FF, and the five worst from the inputs and to the outputs, with clock arrivals, after `make signoff` |
| `make clock-gates` | every clock gate with its registers' arrivals and spread, and each unit's gated and ungated mean, after `make signoff` |
| `make grade-bench` | the bench's core reset run at the design description's period in the four-state simulator |
| `make ir-compare` | the static drop with the flow's and sign-off's settings, one factor at a time, after `make signoff` |
| `make mutant-proofs` | formal equivalence runs for the mutants that sign-off leaves as survivors |

Every target takes `GRADE=1250` for the 1.25 GHz grade, which builds in
`build/tnr_1250` from `design_1250.json`, `flow/config_1250.mk` and
`signoff/tnr_1250.toml`, and names its views `tnr_1250.*`. Without the
variable the targets build release 1.0 as before. `make signoff
SIGNOFF_ARGS=--record` renews a grade's figures in `runs/signoff.csv`.

The views are for the SoC top: the GDS for its merge, the LEF for its
floorplan and router, the Liberty, SPEF and SDC for its timing, the netlist
for its equivalence and gate-level runs, and the scan order for its test
program. None of them is committed; [the integration notes](doc/integration.rst)
say how they were made and what the top must provide.

`build/` may be a link to a cache folder; stages rebuild when their inputs'
content changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/release-1.1.rst](doc/release-1.1.rst): what release 1.1 adds, what is signed off and what stays open
- [doc/release-1.0.rst](doc/release-1.0.rst): what release 1.0 contains and what stays open
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/index.rst](runs/index.rst): the run table and records
