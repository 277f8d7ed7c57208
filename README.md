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

The picture is the routed layout of sign-off run signoff-02 (commit
fa14c96), drawn by `make picture`. The luma window macros
stand at the west edge, the current-block and chroma macros at the east edge,
and the pixel pins along the south edge.

## Status

RTL is frozen with the outline 234.36 x 117.18 um (see [the
specification](doc/spec.rst), section Floorplan). The last full run,
`make signoff` on a clean checkout of commit fa14c96 (run signoff-02), gives
**SIGNOFF PASS**, and the project's own checks pass. Every figure below is from
that run unless its row names another. Figures from paths
through the SRAMs rest on their typical-only timing view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 941 ps | setup slack +58.4 ps | signoff-02 |
| hold, FF | 0 ps | +8.4 ps | signoff-02 |
| cfg_clk | 1,882 ps, core_clk / 2 | met in both modes | signoff-02 |
| scan shift, 16 chains at 100 MHz | met | setup +290.7 ps at SS; shift simulation through all chains passes | signoff-02 |
| pixel port budgets | 375 ps each way | met (timing check `slack`) | signoff-02 |
| AXI4-Lite port budgets | 1,030 ps each way | met | signoff-02 |
| throughput | 64 cycles per block | 64 | signoff-02, bench workload run |
| SLVT share | at most 25% of cells | 1.55% | signoff-02 |
| outline | 2:1 at 46% starting utilization | 234.36 x 117.18 um die, 45.98% at start, 53.2% placed | place-01, signoff-02 |
| placed cells | about 47,000 (planned) | 42,526 | signoff-02 |
| static IR drop, macros at 2.5 mW | 2% per rail | 0.44% VDD, 0.49% VSS | signoff-02 |
| power, workload at TT | none | 40.3 mW (estimate) | signoff-02 |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-02 |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | signoff-02 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | signoff-02 |

## Open items and known weaknesses

- The design is smaller than planned: 33,337 cells after synthesis and
  42,526 placed at `SAD_N` = 4, the largest patch that the specification
  allows (runs/synth-sad-n.rst). No logic was added to reach the estimate.
- Three mutants survive (in `tnr_buffers` read picking, the sequencer's
  frame-start copy and a chroma stage load). By reasoning they change no
  output under any input; the sign-off tool did not prove that.
- Hold at the fast corner has 8.4 ps of margin, and global route has about
  one track of margin at one spot west of `u_win_chroma` (runs/signoff-01.rst).
- The port-register skew at the slow corner is 17.9 ps against a window of
  47 ps; the core_clk tree has 255 ps of insertion at the slow corner.
- The four-state reset check's runs from a random start put the whole block
  in two states, so only its run from an unknown start tests for unknown
  outputs; the random runs show that any start reaches idle and passes a block.
- The bench's fill-time check allows 56 cycles for a reference window with
  its holding stalls; the specification estimates about 53 and the RTL takes
  53. The margin is our own choice.
- An event in the last one or two core cycles before a core reset can miss its
  counter (doc/interface.rst, section Resets).
- The SRAM macros have a typical timing view only, so their paths, the power
  and the IR drop are estimates.

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, KLayout and the four tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench through sign-off with coverage and mutants, the four-state reset check, the flow through placement with its constraint and supply checks, the floorplan and scan checker, the scan shift simulation, the equivalence check of the placed netlist, and sign-off's early run |
| `make signoff` | everything from a clean checkout to the routed GDS and the hand-off views, then the full sign-off and our own checks on the final layout |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC in `build/tnr/views` |

`build/` may be a link to a cache folder; stages rebuild when their inputs'
content changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/index.rst](runs/index.rst): the run table and records
