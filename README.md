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

The picture is the routed layout of release 1.2's base from sign-off run
signoff-08 (commit 63548bb), drawn by `make picture`. The luma window macros
stand at the west edge, the current-block and chroma macros at the east edge,
and the pixel pins along the south edge. The spare-cell islands are drawn in
[doc/images/spare-islands.png](doc/images/spare-islands.png), and the spares
that ECO 1 uses in [doc/images/tnr_eco1-spares.png](doc/images/tnr_eco1-spares.png)
on the 1.0625 GHz base and in
[doc/images/tnr_1250_eco1-spares.png](doc/images/tnr_1250_eco1-spares.png)
on the grade's (run eco1-1250-01).

## Status

This is release 1.3, commit c007690 (tag `v1.3`), described in the
[release note](doc/release-1.3.rst). It puts ECO 1 on the 1.25 GHz grade's
frozen base too, in metal only, from the same patches and the same ECO
scripts, so both products read register map revision 2 (ID 0x544E5202 and
the sticky STATUS bit `OUT_STALL`). Release 1.2 (commit 2581b68, tag `v1.2`)
holds the two bases with 57 islands of spare cells and ECO 1 on the
1.0625 GHz base. RTL is frozen with the outline 234.36 x 117.18 um (see
[the specification](doc/spec.rst), section Floorplan).

Both bases are frozen. The 1.0625 GHz base's record is `eco/base.digest`
(base commit **63548bb**), and the grade's is `eco/base_1250.digest`, taken
from release 1.2's signed-off database before any ECO script changed (run
records-01). Each ECO refuses a base that does not match its record, and each
ECO's final DEF has a record of its own, `eco/eco1.digest` and
`eco/eco1_1250.digest`.

- `make signoff` builds the 1.0625 GHz base and gives **SIGNOFF PASS** (run
  signoff-08), and our own checks pass, scan shift through all 16 chains with
  the spare flops among them.
- `make GRADE=1250 signoff` builds the 1.25 GHz base and gives what releases
  1.1 and 1.2 gave: every check that sign-off judges passes but one coverage
  run, a `tool:` row (see Open items), so its verdict is **SIGNOFF OPEN** and
  its `--release` run fails on that row alone.
- `make ECO=1 signoff` starts from the base's final DEF and gives **SIGNOFF
  PASS** with the frozen check and the ECO's goals (no cell added, removed,
  moved or resized; only its own 30 nets rerouted). Rebuilt with the shared
  ECO scripts, its repair step changes nothing, its final DEF matches
  `eco/eco1.digest`, and `--record` finds every figure equal to release 1.2's
  (run signoff-10).
- `make GRADE=1250 ECO=1 signoff` starts from the grade's final DEF and gives
  **SIGNOFF OPEN**: every group passes, frozen, the goals (only its own 29
  nets rerouted) and mutants on the patched RTL at 800 ps included, but the
  coverage build's reset run, which fails at 800 ps for the grade's reason and
  has a `tool:` row of its own (runs eco1-1250-01 and signoff-10).

On a clean checkout of c007690 with the locked limits beside it (run
signoff-11), the four `make ... signoff SIGNOFF_ARGS=--release` runs gave
SIGNOFF PASS for the base and for ECO 1 with nothing open, and failed for the
grade and ECO 1 on the grade on their coverage tool rows alone. Every record
check passed against the committed figures, every rebuilt final DEF matched
its record, both repair steps changed nothing, and our own checks passed at
all four levels. `.ci/run` passed on a clean checkout in 15 minutes. Later
commits change only documents and records.

Releases 1.0, 1.1 and 1.2 rebuild from their own commits: `git checkout
06c3c9e` (tag `v1.0`) and `make signoff` for 1.0, `git checkout 51c9049` (tag
`v1.1`) and `make GRADE=1250 signoff` for the 1.1 grade, and `git checkout
2581b68` (tag `v1.2`) for release 1.2's three levels. Their tables are in
[doc/release-1.0.rst](doc/release-1.0.rst),
[doc/release-1.1.rst](doc/release-1.1.rst) and
[doc/release-1.2.rst](doc/release-1.2.rst).

Figures from paths through the SRAMs rest on their typical-only timing view
and are estimates.

### Base, 1.0625 GHz

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 941 ps | setup slack +51.4 ps | signoff-08, 63548bb |
| hold, FF | 0 ps | +10.4 ps | signoff-08, 63548bb |
| cfg_clk | 1,882 ps, core_clk / 2 | met in both modes | signoff-08, 63548bb |
| scan shift, 16 chains at 100 MHz | met | setup +298.3 ps at SS; shift simulation through all chains passes | signoff-08, 63548bb |
| pixel and AXI4-Lite port budgets | 375 and 1,030 ps each way | met (timing check `slack`) | signoff-08, 63548bb |
| throughput | 64 cycles per block | 64 | signoff-08, 63548bb |
| SLVT share | at most 25% of cells | 1.77% | signoff-08, 63548bb |
| outline | die 234.36 x 117.18 um, fixed at RTL freeze | 27,462.3 um2 (goal met), 53.4% utilization | signoff-08, 63548bb |
| placed cells | about 42,500 (planned; first estimate 47,000) | 42,873 with 798 spare cells | signoff-08, 63548bb |
| spare cells | islands about 20 um apart, about 1.5% of cells | 57 islands of 14, 1.86%; every cell within 13.7 um of one | spares-01, 63548bb |
| static IR drop, macros at 2.5 mW | 2% per rail | 0.45% VDD, 0.49% VSS | signoff-08, 63548bb |
| power, workload at TT | none | 40.7 mW (estimate) | signoff-08, 63548bb |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-08, 63548bb |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | signoff-08, 63548bb |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20; the 3 survivors proved equivalent | signoff-08, 63548bb; mutants-01 |

### Base, 1.25 GHz grade

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 800 ps | setup slack +13.5 ps | signoff-08, 22cca31 |
| hold, FF | 0 ps | +13.3 ps | signoff-08, 22cca31 |
| cfg_clk | 1,600 ps, core_clk / 2 | met in both modes | signoff-08, 22cca31 |
| scan shift, 16 chains at 100 MHz | met | setup +207.0 ps at SS; shift simulation through all chains passes | signoff-08, 22cca31 |
| pixel and AXI port budgets | 375 and 1,030 ps each way | met | signoff-08, 22cca31 |
| throughput | 64 cycles per block | 64 | signoff-08, 22cca31 |
| SLVT share | at most 25% of cells | 6.01% | signoff-08, 22cca31 |
| outline | the base's die | 27,462.3 um2 (goal met), 53.4% utilization | signoff-08, 22cca31 |
| placed cells | about 42,500 | 42,961 with 798 spare cells | signoff-08, 22cca31 |
| static IR drop, macros at 3.0 mW | 2% per rail | 0.53% VDD, 0.58% VSS | signoff-08, 22cca31 |
| power, workload at TT | none | 48.1 mW (estimate) | signoff-08, 22cca31 |
| DRC, LVS, antennas | clean | clean | signoff-08, 22cca31 |
| coverage | 90% lines and branches | open: the coverage build fails one run at 800 ps (tool row); 99.8% and 99.2% at 941 ps on the same RTL | signoff-08, 22cca31 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | signoff-08, 22cca31 |

### ECO 1 on the 1.0625 GHz base

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| function | register map revision 2 | bench passes on the patched RTL, and 7 of its 12 runs fail on the base's RTL | eco1-01, signoff-08 |
| metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 13 spare cells rewired | signoff-08, 9ce2490+ |
| nets rerouted | the ECO's own | 30 of 30, on M2 to M5; M6 to M9 unchanged (frozen layers) | signoff-08, 9ce2490+ |
| frozen base | base layers, pins, pin order, outline, ports, clock tree | frozen 13 of 13 | signoff-08, 9ce2490+ |
| core_clk period, SS | 941 ps | setup slack +51.4 ps (base +51.4) | signoff-08, 9ce2490+ |
| hold, FF | 0 ps | +9.9 ps (base +10.4) | signoff-08, 9ce2490+ |
| paths through the ECO's cells | met | setup +1,217 ps at SS, hold +25.8 ps at FF | eco1-01, 9ce2490+ |
| power, workload at TT | none | 40.7 mW, as the base (estimate) | signoff-08, 9ce2490+ |
| DRC, LVS | clean | clean | signoff-08, 9ce2490+ |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | signoff-08, 9ce2490+ |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | signoff-08, 9ce2490+ |

Commit `9ce2490+` is that commit with the bench and model patches that
c6a273a committed unchanged (runs/signoff-08.rst). Rebuilt with release
1.3's shared ECO scripts at commit c808ca5, every figure of this table came
out equal (signoff-10).

### ECO 1 on the 1.25 GHz base

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| function | register map revision 2 | bench passes on the patched RTL at 800 ps, and 7 of its 12 runs fail on the base's RTL | eco1-1250-01, c808ca5 |
| metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 13 spare cells rewired | signoff-10, c808ca5 |
| nets rerouted | the ECO's own | 29 of 29, on M2 to M5; M6 to M9 unchanged (frozen layers) | signoff-10, c808ca5 |
| frozen base | base layers, pins, pin order, outline, ports, clock tree | frozen 13 of 13 | signoff-10, c808ca5 |
| repair step | only the ECO's paths below zero | none below zero, nothing changed | eco1-1250-01, c808ca5 |
| core_clk period, SS | 800 ps | setup slack +13.5 ps (base +13.5) | signoff-10, c808ca5 |
| hold, FF | 0 ps | +13.3 ps (base +13.3) | signoff-10, c808ca5 |
| paths through the ECO's cells | met | setup +909.9 ps at SS, hold +36.7 ps at FF | eco1-1250-01, c808ca5 |
| static IR drop, macros at 3.0 mW | 2% per rail | 0.58%, as the base | signoff-10, c808ca5 |
| power, workload at TT | none | 48.15 mW, as the base (estimate) | signoff-10, c808ca5 |
| DRC, LVS | clean | clean | signoff-10, c808ca5 |
| coverage | 90% lines and branches | open: the coverage build fails the reset run at 800 ps as the grade's does (tool row); stand-in passes | signoff-10, c808ca5 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | signoff-10, c808ca5 |

## Open items and known weaknesses

- The 1.25 GHz grade and ECO 1 on it are SIGNOFF OPEN on one item each.
  Sign-off's line-coverage build of the bench fails `test=reset_core` at
  800 ps: with equal clock halves the bench asserts a reset exactly on a
  falling clock edge, and that build then runs none of the processes waiting
  on the edge, so the bench's output sampler keeps a stale `out_last`. The
  plain bench build and the four-state simulator pass the run, and the
  design's outputs match the 941 ps run at every rising edge
  (runs/signoff-06.rst, section Coverage at 800 ps). The probe
  `make GRADE=1250 ECO=1 coverage-probe` shows the same missed edge in the
  patched build, and shows the build failing wherever the reset meets a
  falling edge (0.85 to 1.25 ns), not only at 800 ps (runs/eco1-1250-01.rst).
  The bench is locked, so each item is a `tool:` row, and both levels'
  `--release` runs fail on them. The stand-ins are `make GRADE=1250
  grade-bench` and `make GRADE=1250 ECO=1 grade-bench`.
- The grade's setup margin fell from +38.1 ps in 1.1 to +13.5 ps in the 1.2
  base. Its worst path, chroma stage 5 to 6, loses about 19 ps to the skew
  between two clock-gate branches; trial layouts without the new SRAM clock
  buffering or with two islands only lost about as much, so the loss follows
  any change to the grade's placement, whose gate split was tuned on 1.1
  (runs/spares-01.rst). The base is frozen with it.
- The spare cells are 1.86% of the placed cells, not the 1.5% first planned:
  the grid that keeps every cell within 14 um of an island needs 57 islands.
- Each ECO's `files.synth` is its base's synthesis with the change, not the
  patched RTL's own synthesis, whose equivalence with the base's layout
  sign-off leaves undecided on unchanged logic (`u_alpha.index[0]`). The two
  netlists are proved equal by the ECO's logic step, and sign-off's rtl check
  compares the final layout with the patched RTL directly (runs/eco1-01.rst).
- The ECO stage's repair step acted on neither ECO. It was seen to act only
  on copies: hold with a 60 ps stricter hold uncertainty (`eco-repair-case`,
  20 spares on the grade), and setup once with cfg_clk shortened on a copy of
  ECO 1. Its hold estimate leaves out the wires of the nets it has just made,
  so it uses more spares than needed, and its setup rules (split length,
  reach of 40 um) are untuned. It times in OpenROAD rather than the router's
  own timer (tools/README.rst).
- Sign-off's mutants group once failed to start a bench under heavy load
  (`Text file busy` on the bench's script), a race in the sign-off command;
  CI on the same commit passed when run again (runs/signoff-11.rst).
- The logic step matches a split clock gate to its original by structure
  (master, clock root and enables through buffers), not by proof, and refuses
  a copy whose enable is rebuilt by other logic. On the grade its greedy
  choice of base signals needed one exchange to find a small enough set;
  the patch is then proved exactly.
- The ECO's bench checks that `OUT_STALL` and `CNT_OUT_STALL` step at the same
  cfg_clk edge, not that edge's absolute cycle, because Verilator and the
  four-state simulator number the bench's cycles one apart in its access
  tasks.
- Hold at FF is +10.4 ps in the base and +9.9 ps in ECO 1, on the
  `axi_araddr` inputs, and +13.3 ps in the grade's base and its ECO.
- Both grades are limited by logic into the `u_sad` row sums fed from
  `u_select`, with the capture clock ahead after the reconvergence credit,
  since the two units' clock gates hang on different branches near the root
  (runs/grade-tree-01.rst). No skew was added on purpose.
- The design is smaller than first estimated: 33,337 cells after synthesis
  and 42,873 placed at `SAD_N` = 4, the largest patch that the specification
  allows (runs/synth-sad-n.rst). The planned size is corrected to the
  measured one, about 42,500 placed cells. No logic was added.
- Three control mutants survive sign-off's own proof of about a minute. Our
  formal runs prove each of them equivalent to the RTL (runs/mutants-01.rst),
  but sign-off still counts them as survivors.
- The SRAM clock buffers (BUFx12) now keep their inputs at 42.7 to 47.4 ps of
  slew at SS, within the flow's 60 ps aim; the SRAM clock pins arrive 44 to
  62 ps ahead of the registers' mean at SS, on purpose.
- The hand-off views' own extraction reads setup a few ps lower and hold 1 to
  2 ps higher than sign-off's parasitics (the integration notes).
- The static drop is computed with every M9 strap as an ideal source, so the
  top's share of the 2% must cover how it reaches those straps. The base has
  no metal fill, so an ECO has none to redo.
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
| `make ci` | the test command: the bench through sign-off with coverage and mutants, the four-state reset check, the flow through placement with its constraint and supply checks, the floorplan and scan checker, the spare islands' reach, the scan shift simulation, the equivalence check of the placed netlist, and sign-off's early run; then for the 1.25 GHz grade its placement, constraint checks, spare islands, sign-off's early run and the bench's core reset run at 800 ps in the four-state simulator; then for ECO 1 on each grade the patches applied to a copy with the grade's design description, the period check and its failing case, the constraint checks on the patched netlist, and sign-off's lock, design and bench groups on its configuration |
| `make signoff` | everything from a clean checkout to the routed GDS and the hand-off views, then the full sign-off and our own checks on the final layout |
| `make views` | the hand-off views in `build/tnr/views`: filled GDS, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS and FF, the SDC of each mode at each corner, and the scan order of every chain |
| `make views-readback` | reads every view back with OpenROAD, OpenSTA and KLayout, as the top would, into `build/tnr/views/readback.txt` |
| `make congestion` | the router's trial route on the tree database: the tightest area against easy capacity |
| `make paths`, `make port-paths` | the five worst setup paths at SS and hold paths at FF, and the five worst from the inputs and to the outputs, with clock arrivals, after `make signoff` |
| `make clock-gates` | every clock gate with its registers' arrivals and spread, and each unit's gated and ungated mean, after `make signoff` |
| `make grade-bench` | the bench's core reset run at the design description's period in the four-state simulator |
| `make ir-compare` | the static drop with the flow's and sign-off's settings, one factor at a time, after `make signoff` |
| `make mutant-proofs` | formal equivalence runs for the mutants that sign-off leaves as survivors |
| `make measure-spares` | the spare islands' count, mix, reach and scan chains on the placed design |
| `make spare-picture` | the placement with the spare islands marked, and under `ECO=1` the spares that the ECO uses |
| `make base-digest` | writes a frozen base's tape-out record (`eco/base.digest`, or `eco/base_1250.digest` with `GRADE=1250`) once from its final DEF |
| `make ECO=1 eco-paths` | the worst setup and hold paths through the ECO's cells, after `make ECO=1 signoff` |
| `make ECO=1 eco-periods`, `eco-record` | the ECO level's periods against its design description, limits and modes; its final DEF against its record |
| `make GRADE=1250 coverage-probe` | the probe of sign-off's coverage build around the failing reset beat, after `make signoff` |

Every target takes `GRADE=1250` for the 1.25 GHz grade, which builds in
`build/tnr_1250` from `design_1250.json`, `flow/config_1250.mk` and
`signoff/tnr_1250.toml`, and names its views `tnr_1250.*`, and `ECO=1` for
ECO 1 on the selected grade's base. `make ECO=1` builds `tnr_eco1` in
`build/tnr_eco1`, and `make GRADE=1250 ECO=1` builds `tnr_1250_eco1` in
`build/tnr_1250_eco1`, each from a copy of the sources with `eco/*.patch`
applied and the base's design description, and from
`signoff/<level>.toml`. Without either the targets build the 1.0625 GHz
base. An ECO starts from its base's final layout in `build/tnr` or
`build/tnr_1250`, which it makes first if needed, and refuses to start unless
that layout matches the base's record.
`make signoff SIGNOFF_ARGS=--record` renews a level's figures in
`runs/signoff.csv`.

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
- [doc/release-1.3.rst](doc/release-1.3.rst): what release 1.3 adds, what is signed off and what stays open
- [doc/release-1.2.rst](doc/release-1.2.rst): what release 1.2 adds, what is signed off and what stays open
- [doc/release-1.1.rst](doc/release-1.1.rst): what release 1.1 adds, what is signed off and what stays open
- [doc/release-1.0.rst](doc/release-1.0.rst): what release 1.0 contains and what stays open
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/index.rst](runs/index.rst): the run table and records
