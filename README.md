# Daffodil-TNR

Daffodil-TNR is the motion-compensated temporal noise reducer of the
conferencing SoC's camera path. It filters 8-bit NV12 video one 16x16 luma
block at a time, with the block's 8x8 CbCr pairs. For every 2x2 luma quad it
compares the current block with the previous output frame at the zero vector
and at the block's own vector, picks the better one by SAD, and blends the
current pixels into it with a weight from a programmable noise curve and alpha
table. It takes one quad per cycle, 64 cycles a block, at 1.0625 GHz.

The block is one flat level, `tnr`, on ASAP7 with four 64x256 SRAM macros,
three 256-bit valid/ready pixel ports to the tile DMA on the south edge, and a
32-bit AXI4-Lite register port on the north edge.

![Routed layout](doc/images/tnr-routed.png)

The picture is the routed layout of sign-off run signoff-04 (commit
a7d5131), drawn by `make picture`. The luma window macros stand at the west
edge, the current-block and chroma macros at the east edge, and the pixel pins
along the south edge.

## Status

This is release 1.0, commit 06c3c9e (tag `v1.0`), described in the
[release note](doc/release-1.0.rst). RTL is frozen with the outline
234.36 x 117.18 um (see [the specification](doc/spec.rst), section
Floorplan). `make signoff` on a clean checkout of commit a7d5131, with the
locked limits beside it (run signoff-04), gives **SIGNOFF PASS** with every
check judged that applies, and the project's own checks pass. The release
commit changes no source of the layout since then, and its own clean-checkout
run, signoff-05, gives SIGNOFF PASS with the same figures and passes `signoff
run --release` with nothing open. Later commits change only documents. Every figure below is from signoff-04 unless its row names
another run. Figures from paths through the SRAMs rest on their typical-only
timing view and are estimates.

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

## Open items and known weaknesses

- The design is smaller than first estimated: 33,337 cells after synthesis
  and 41,809 placed at `SAD_N` = 4, the largest patch that the specification
  allows (runs/synth-sad-n.rst). The planned size is corrected to the
  measured one, about 42,500 placed cells. No logic was added.
- Three control mutants survive sign-off's own proof of about a minute. Our
  formal runs prove each of them equivalent to the RTL (runs/mutants-01.rst),
  but sign-off still counts them as survivors.
- The clock is bound by the SAD row sums and the blend product, whose capture
  clocks arrive 13 to 35 ps before their launch clocks behind different clock
  gates (runs/signoff-04.rst, section Worst paths).
- The macro clock pins arrive 73 to 83 ps ahead of the registers' mean at SS,
  on purpose, and the clock search meets its target only within about 12 ps.
  On the routed layout one macro clock pin reaches a slew of 64.6 ps at SS,
  against the flow's 60 ps aim (68.3 ps in signoff-02); sign-off's clock
  slew figure is 35 ps.
- The hand-off views' own extraction reads setup about 7 ps lower and hold
  about 1 ps higher than sign-off's parasitics (runs/ir-grid-01.rst and the
  integration notes).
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
| `make ci` | the test command: the bench through sign-off with coverage and mutants, the four-state reset check, the flow through placement with its constraint and supply checks, the floorplan and scan checker, the scan shift simulation, the equivalence check of the placed netlist, and sign-off's early run |
| `make signoff` | everything from a clean checkout to the routed GDS and the hand-off views, then the full sign-off and our own checks on the final layout |
| `make views` | the hand-off views in `build/tnr/views`: filled GDS, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS and FF, the SDC of each mode at each corner, and the scan order of every chain |
| `make views-readback` | reads every view back with OpenROAD, OpenSTA and KLayout, as the top would, into `build/tnr/views/readback.txt` |
| `make congestion` | the router's trial route on the tree database: the tightest area against easy capacity |
| `make paths` | the five worst setup paths at SS and hold paths at FF, after `make signoff` |
| `make ir-compare` | the static drop with the flow's and sign-off's settings, one factor at a time, after `make signoff` |
| `make mutant-proofs` | formal equivalence runs for the mutants that sign-off leaves as survivors |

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
- [doc/release-1.0.rst](doc/release-1.0.rst): what release 1.0 contains and what stays open
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/index.rst](runs/index.rst): the run table and records
