# Daffodil-TNR

Daffodil-TNR is the motion-compensated temporal noise reducer of the
conferencing SoC's camera path. It filters 8-bit NV12 video one 16x16 luma
block at a time, with the block's 8x8 CbCr pairs. For every 2x2 luma quad it
compares the current block with the previous output frame at the zero vector
and at the block's own vector, picks the better one by SAD, and blends the
current pixels into it with a weight from a programmable noise curve and alpha
table. It takes one quad per cycle, 64 cycles a block.

The block is one flat level on ASAP7 with four 64x256 SRAM macros, three
256-bit valid/ready pixel ports to the tile DMA on the south edge, and a
32-bit AXI4-Lite register port on the north edge. Main builds revision 2
(register map revision 2, with the power work) at three levels from one RTL:

- `tnr_r2`, core_clk at 941 ps (1.0625 GHz), a drop-in for release 1.3's block
- `tnr_1250_r2` (`make GRADE=1250`), core_clk at 800 ps (1.25 GHz, 5.0 Gpix/s
  of luma), a drop-in for release 1.3's 1.25 GHz block
- `tnr_r2s` (`make OUTLINE=small`), `tnr_r2` in a die of 209.52 x 104.76 um
  for the SoC's next derivative, with the same pins in the same order at new
  places along the same edges.

<img src="doc/images/tnr_r2-routed.png" width="480" alt="Routed layout of tnr_r2">

Routed layout of `tnr_r2` (signoff-12, commit 534b4da, `make picture`): luma
window macros at the west edge, current-block and chroma macros at the east
edge, pixel pins along the south edge.

## Targets and results

| Target | Limit | `tnr_r2`: signoff-12, 534b4da | `tnr_1250_r2`: signoff-14, 090b9d0 | `tnr_r2s`: signoff-16, c4c65c8 |
|---|---|---|---|---|
| core_clk period: setup slack at SS 0.63 V 100 C, 5% OCV | 941, 800, 941 ps | +51.3 ps | +33.5 ps | +49.1 ps |
| hold at FF | 0 ps | +11.4 ps | +13.2 ps | +10.7 ps |
| cfg_clk, half of core_clk | 1,882, 1,600, 1,882 ps | met | met | met |
| scan shift, 16 chains at 100 MHz | met | +295.2 ps | +84.2 ps | +251.5 ps |
| pixel and AXI4-Lite port budgets | 375 and 1,030 ps each way | met | met | met |
| throughput | 64 cycles a block | 64 | 64 | 64 |
| power, workload at TT (estimate) | 34.0, 40.0, 34.0 mW | 32.26 mW | 38.14 mW | 31.98 mW |
| power outside the macros (estimate) | 17.5, 20.5, 17.5 mW | 16.21 mW | 19.12 mW | 15.94 mW |
| SLVT share | 25% of cells | 1.66% | 5.73% | 1.64% |
| die | 234.36 x 117.18 um, for `tnr_r2s` 21,969.8 um2 at 2:1 | 27,462.3 um2 | 27,462.3 um2 | 21,949.3 um2 |
| pins | release 1.3's, for `tnr_r2s` those of `tnr_r2` with positions aside | 955 equal | 955 equal | 955 equal |
| placed cells | 85,000 | 42,869 | 42,981 | 42,194 |
| spare islands about 20 um apart, reach from every cell | 15 um | 13.7 um | 13.8 um | 13.7 um |
| SRAM clock lead at SS, hold at macro inputs at FF | hold met, no hold buffer on a macro pin | 53 to 76 ps, +17.7 ps, no buffer (macro-clock-01) | 72 to 77 ps, +20.7 ps, no buffer (grade-gates-01, b1200d7) | 68.6 to 81.0 ps, +15.4 ps, no buffer |
| clock gates, gating check | met | +142.5 ps setup, +63.4 ps hold (clock-gates-01, 9e85cfb) | +68.1 ps setup, +59.7 ps hold (grade-gates-01, b1200d7) | +141.1 ps setup, +60.2 ps hold |
| static IR drop, worst rail (estimate) | 2% | 0.37% | 0.44% | 0.40% |
| DRC, LVS, antennas | clean | clean | clean | clean |
| coverage, lines and branches | 90% | 99.8%, 99.7% | open (`tool:` row) | 99.8%, 99.7% |
| mutants, all and control | 26 of 30, 14 of 20 | 30, 18 | 30, 18 | 30, 18 |
| macro gate faults that the bench fails | all 12 | 12 | 12 | 12 |

Where a limit has three values, they are for the three levels in column
order. Figures on paths through the SRAMs, the power and the IR drop rest on
the SRAMs' typical-only timing view and the limits' 2.5 mW (941 ps) or 3.0 mW
(800 ps) a macro, so they are estimates. `tnr_r2`'s gating check was run
on its layout rebuilt from a clean clone, which matched the tape-out record.
Each level's own table, with more figures and comparisons, is in the
[release note](doc/release-2.2.rst), section Figures by level.

## Status

This is release 2.2, commit 6da77e3. Every layout and sign-off input has its
final content at 8cbeaab. Later commits change documents and records, and
one check input: from 2880cbe the mutant proofs (`tests/mutant_proofs`)
also prove seed-2 survivor 25, and `make signoff` runs every proof, while
CI leaves 25's proof out to stay within 20 minutes. From 8a6bd9d the
interface gives five timings as the design has them, and the specification
each level's scan chain lengths and flop counts (interface-01). No RTL,
bench, constraint, flow setting or sign-off configuration changed. On clean
clones with an empty home folder, `.ci/run` passed in 14 minutes at 6da77e3
(signoff-17), in 17 minutes at 690db29 and at 2d9a593 (mutants-02), and
in 25 minutes at fbb258a with nothing else running (interface-01). No CI
input changed after 2d9a593, so the machine ran slower.

- `tnr_r2`: **SIGNOFF PASS** (signoff-12), frozen with `eco/tnr_r2.digest`.
  Clean clones of b20eca5 and 6da77e3 (signoff-17), 9e85cfb
  (clock-gates-01) and 2d9a593 (mutants-02, with every mutant proof) rebuilt
  it to that record.
- `tnr_r2s`: **SIGNOFF PASS** (signoff-16), frozen with `eco/tnr_r2s.digest`.
  Its `--release` run at 8cbeaab, and `make OUTLINE=small signoff` on a clean
  clone of 6da77e3, passed with the record matched (signoff-17).
- `tnr_1250_r2`: **SIGNOFF OPEN**, not signed off, and frozen with
  `eco/tnr_1250_r2.digest`. All groups pass but coverage, a `tool:` row in
  `signoff/pending`. Sign-off's coverage build misses the falling core_clk
  edges where the bench asserts and releases the core reset at 800 ps
  (signoff-14). It failed the same way, on beat 11, when tried again at
  5e56521, 20e91bc and 3b9f4d8 (coverage-01). The stand-in, the same run in the four-state
  simulator (`make GRADE=1250 grade-bench`), passes.
- Release 1.3 (commit c007690) is history. Its figures and rebuild recipe
  are in [its release note](doc/release-1.3.rst).

## Open items

These are the items that an integrator must act on or know. The release
note lists every other known weakness.

- `tnr_1250_r2` is SIGNOFF OPEN on its coverage `tool:` row, so its coverage
  at 800 ps is not judged and its `--release` run fails.
- The SRAMs have a typical timing view only and no layout, so their paths,
  the power and the IR drop are estimates, and the top's GDS merge must bring
  the memory layout.
- The static drop treats every M9 strap as an ideal source. The top's share
  of the 2% must cover how it feeds them, all 19 straps a rail in `tnr_r2s`.
- `tnr_r2s` is not a drop-in: its pins move along their edges, so its top
  takes its own abstract and the pin table `eco/tnr_r2s_pins.txt`.
- Sign-off counts mutant survivors 98 and 107, and 25 of its seed-2 draw,
  which `make mutant-proofs` proves equivalent to the RTL (mutants-01,
  mutants-02).

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD with OpenSTA, Yosys with SBY, ABC and Z3, KLayout,
Verilator, and the four tools named in [tools/README.rst](tools/README.rst),
which says which tool runs each step.

The test command is `make ci`, which `.ci/run` calls from a clean home
folder. `make signoff` builds a level from a clean checkout to the routed
GDS and the hand-off views in `build/LEVEL/views`, then runs sign-off and our
own checks. `make views` stops at the views.

```
make signoff                    # tnr_r2
make GRADE=1250 signoff         # tnr_1250_r2
make OUTLINE=small signoff      # tnr_r2s
```

Every make target, and what `make ci` runs step by step, is described in
[doc/build.rst](doc/build.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/build.rst](doc/build.rst): building and checking, with every make target
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [doc/release-2.2.rst](doc/release-2.2.rst): release 2.2, the derivative `tnr_r2s`, with every level's figures and the known weaknesses
- [doc/release-2.1.rst](doc/release-2.1.rst), [2.0](doc/release-2.0.rst), [1.3](doc/release-1.3.rst) (with its figures and rebuild recipe), [1.2](doc/release-1.2.rst), [1.1](doc/release-1.1.rst), [1.0](doc/release-1.0.rst): earlier releases
- [runs/index.rst](runs/index.rst): the run table and records
