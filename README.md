# Daffodil-TNR

Daffodil-TNR is the motion-compensated temporal noise reducer of the
conferencing SoC's camera path. It filters 8-bit NV12 video one 16x16 luma
block at a time, with the block's 8x8 CbCr pairs. For every 2x2 luma quad it
compares the current block with the previous output frame at the zero vector
and at the block's own vector, picks the better one by SAD, and blends the
current pixels into it with a weight from a programmable noise curve and alpha
table. It takes one quad per cycle, 64 cycles a block, at 1.0625 GHz or, in
the second product, at 1.25 GHz.

The block is one flat level on ASAP7 with four 64x256 SRAM macros, three
256-bit valid/ready pixel ports to the tile DMA on the south edge, and a
32-bit AXI4-Lite register port on the north edge. Main builds revision 2
of both products from one RTL: register map revision 2 (ECO 1) in the RTL,
with the power brought down at release 1.3's clocks, outline and pins. Level
`tnr_r2` runs core_clk at 941 ps (1.0625 GHz) and `tnr_1250_r2`, built with
`make GRADE=1250`, at 800 ps (1.25 GHz, 5.0 Gpix/s of luma), each a drop-in
for release 1.3's block of its product. Level `tnr_r2s`, built with
`make OUTLINE=small`, is `tnr_r2` in a smaller outline for the SoC's next
derivative: a die of 209.52 x 104.76 um, 80% of the area, with the same
pins in the same order on the same edges at new places.

![Routed layout](doc/images/tnr_r2-routed.png)

The picture is the routed layout of `tnr_r2` from sign-off run signoff-12
(commit 534b4da), drawn by `make picture`. The luma window macros stand at
the west edge, the current-block and chroma macros at the east edge, and the
pixel pins along the south edge. The 1.25 GHz product's layout from
signoff-14 (commit 090b9d0) is
[doc/images/tnr_1250_r2-routed.png](doc/images/tnr_1250_r2-routed.png).
The derivative's layout from signoff-16 (commit c4c65c8), drawn the same way
at the same width, is below; its pin row ends at x = 156 um, short of the east
stack.

![Routed layout of the derivative](doc/images/tnr_r2s-routed.png)

## Status

This is release 2.2, commit 6da77e3, described in the
[release note](doc/release-2.2.rst). It adds the derivative `tnr_r2s` to
release 2.1 (commit 2f46de8), whose `tnr_r2` and `tnr_1250_r2` it keeps
unchanged. Every layout and sign-off input of the release is at commit
8cbeaab, and 6da77e3 and later commits change only documents and records.
On clean clones of 6da77e3, `.ci/run` passed in 14 minutes, and `make
OUTLINE=small signoff` and `make signoff` gave SIGNOFF PASS with their
tape-out records matched (signoff-17). The first `tnr_r2` run there failed
its faults group when the machine's disk filled and one fault's bench could
not be compiled; the repeat from an empty build folder passed.

- `tnr_r2s`: `make OUTLINE=small signoff` gives **SIGNOFF PASS** with the
  area, aspect and power goals, every group included (signoff-16, working
  tree of c4c65c8), and our own checks pass. It is frozen with the tape-out
  record `eco/tnr_r2s.digest`. On a clean checkout of 8cbeaab with the locked
  limits beside it, `make OUTLINE=small signoff SIGNOFF_ARGS=--release`
  gave SIGNOFF PASS with every release bar and record check passed, and the
  final DEF matched the tape-out record (signoff-17).
- `tnr_r2`: **SIGNOFF PASS**, frozen with `eco/tnr_r2.digest` (signoff-12,
  commit 534b4da). After the derivative's last change to a layout input, a
  clean checkout (b20eca5) with the locked limits beside it rebuilt it: SIGNOFF PASS with every record check passed, and the final DEF matched
  the tape-out record (signoff-17).
- `tnr_1250_r2`: `make GRADE=1250 signoff` gives **SIGNOFF OPEN**, not
  signed off. Every group passes, both power goals included, but coverage,
  whose run of `reset_core` fails in sign-off's coverage build at 800 ps for
  the simulator's reason: that build misses the falling clock edge at the
  instant where the bench asserts the core reset, as it did for release
  1.3's grade. The row stands in `signoff/pending` with its stand-in, the
  same run at 800 ps in the four-state simulator (`make GRADE=1250
  grade-bench`), which passes, as does sign-off's own bench group. Our own
  checks pass (signoff-14, commit 090b9d0). The level is frozen with
  `eco/tnr_1250_r2.digest`. On a clean checkout of 8cbeaab, `make
  GRADE=1250 signoff` gave SIGNOFF OPEN on the coverage row alone, with every
  other group and record check passed and the final DEF equal to the record
  (signoff-17). Its `--release` run fails on that row, since the release
  bars excuse no pending row (signoff-15).

Release 1.3 (commit c007690) is history for both products; its tables follow
below, and it rebuilds by the recipe in section Rebuilding release 1.3 (run
records-02).

Figures from paths through the SRAMs, and all power figures, rest on their
typical-only timing view and the limits' 2.5 mW (941 ps) or 3.0 mW (800 ps)
per SRAM, and are estimates.

### Revision 2 in the smaller outline, 1.0625 GHz (`tnr_r2s`)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 941 ps | setup slack +49.1 ps (`tnr_r2` +51.3) | signoff-16, c4c65c8 |
| hold, FF | 0 ps | +10.7 ps (`tnr_r2` +11.4) | signoff-16, c4c65c8 |
| cfg_clk | 1,882 ps, core_clk / 2 | met in both modes | signoff-16, c4c65c8 |
| scan shift, 16 chains at 100 MHz | met | setup +251.5 ps at SS; shift simulation through all chains passes | signoff-16, c4c65c8 |
| pixel and AXI4-Lite port budgets | 375 and 1,030 ps each way | met; port registers within 8.4 ps of the mean (window 47 ps) | signoff-16, c4c65c8 |
| throughput | 64 cycles per block | 64 | signoff-16, c4c65c8 |
| power, workload at TT | at most 34.0 mW | 31.98 mW (`tnr_r2` 32.26) | signoff-16, c4c65c8 |
| power outside the macros | at most 17.5 mW | 15.94 mW (`tnr_r2` 16.21) | signoff-16, c4c65c8 |
| SLVT share | at most 25% of cells | 1.64% | signoff-16, c4c65c8 |
| outline | die at most 21,969.8 um2, width twice the height | 209.52 x 104.76 um, 21,949.3 um2, aspect 2.000; 66.6% utilization | signoff-16, c4c65c8 |
| pins | `tnr_r2`'s names, directions, layers, edges and order | 955 pins equal, positions aside | signoff-16, c4c65c8 |
| placed cells | at most 85,000 | 42,194 with 644 spare cells | signoff-16, c4c65c8 |
| spare cells | islands about 20 um apart | 46 islands of 14; every cell within 13.7 um of one | signoff-16, c4c65c8 |
| SRAM clock lead | hold at every macro input, no hold buffer on a macro pin | leads 68.6 to 81.0 ps at SS; hold +15.4 ps or more at FF; no hold buffer | signoff-16, c4c65c8 |
| clock gates | gating check at every gate | 176 gates, setup +141.1 ps or more at SS, hold +60.2 ps or more at FF | signoff-16, c4c65c8 |
| static IR drop, macros at 2.5 mW | 2% per rail | 0.40% VDD, 0.40% VSS | signoff-16, c4c65c8 |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-16, c4c65c8 |
| coverage | 90% lines and branches | 99.8% lines, 99.7% branches | signoff-16, c4c65c8 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | signoff-16, c4c65c8 |
| macro gate faults | the bench fails each | 12 of 12 | signoff-16, c4c65c8 |

The derivative saves 20.1% of the die and 20.3% of the core. Its floorplan
keeps the macro stacks at the two ends; the south pin row runs at four M5
tracks a pin from the west corner and ends short of the east stack, and the
macro clocks lead by 65 ps instead of 60 (runs/outline-01,
doc/release-2.2.rst).

### Revision 2, 1.0625 GHz (`tnr_r2`)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 941 ps | setup slack +51.3 ps (release 1.2 +51.4) | signoff-12, 534b4da |
| hold, FF | 0 ps | +11.4 ps (release 1.2 +10.4) | signoff-12, 534b4da |
| cfg_clk | 1,882 ps, core_clk / 2 | met in both modes | signoff-12, 534b4da |
| scan shift, 16 chains at 100 MHz | met | setup +295.2 ps at SS; shift simulation through all chains passes | signoff-12, 534b4da |
| pixel and AXI4-Lite port budgets | 375 and 1,030 ps each way | met | signoff-12, 534b4da |
| throughput | 64 cycles per block | 64 | signoff-12, 534b4da |
| power, workload at TT | at most 34.0 mW | 32.26 mW (release 1.2 40.68) | signoff-12, 534b4da |
| power outside the macros | at most 17.5 mW | 16.21 mW (release 1.2 18.59) | signoff-12, 534b4da |
| SLVT share | at most 25% of cells | 1.66% | signoff-12, 534b4da |
| outline | die 234.36 x 117.18 um | 27,462.3 um2 (goal met), 53.3% utilization | signoff-12, 534b4da |
| drop-in | release 1.3's outline, pins, layers and order | 955 pins and the outline equal | signoff-12, 534b4da |
| placed cells | at most 85,000 (planned about 42,500) | 42,869 with 798 spare cells | signoff-12, 534b4da |
| spare cells | islands about 20 um apart | 57 islands of 14; every cell within 13.7 um of one | signoff-12, 534b4da |
| SRAM clock lead | hold at every macro input, no hold buffer on a macro pin | leads 53 to 76 ps at SS; hold +17.7 ps or more at FF; no hold buffer | macro-clock-01, 534b4da |
| static IR drop, macros at 2.5 mW | 2% per rail | 0.32% VDD, 0.37% VSS | signoff-12, 534b4da |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-12, 534b4da |
| coverage | 90% lines and branches | 99.8% lines, 99.7% branches | signoff-12, 534b4da |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20; seed 2: 29 of 30, 20 of 20 | signoff-12, power-02 |
| macro gate faults | the bench fails each | 12 of 12 | signoff-12, 534b4da |

The power saved, from power-01 and power-02: the macro clock gates save
6.03 mW, all of it in the fakeram Liberty's charge for idle clock edges, and
the logic's changes 2.21 mW outside the macros. Without the idle-edge energy,
which a compiler SRAM would mostly not draw, revision 2 before the power work
would read 34.46 mW instead of 40.50, and revision 2 the same 32.26 mW, since
its macro clocks run only at accesses (doc/release-2.0.rst).

### Revision 2, 1.25 GHz (`tnr_1250_r2`)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk period, SS 0.63 V 100 C with 5% OCV | 800 ps | setup slack +33.5 ps (release 1.3's grade +13.5) | signoff-14, 090b9d0 |
| hold, FF | 0 ps | +13.2 ps (release 1.3's grade +13.3) | signoff-14, 090b9d0 |
| cfg_clk | 1,600 ps, core_clk / 2 | met in both modes | signoff-14, 090b9d0 |
| scan shift, 16 chains at 100 MHz | met | setup +84.2 ps at SS; shift simulation through all chains passes | signoff-14, 090b9d0 |
| pixel and AXI4-Lite port budgets | 375 and 1,030 ps each way | met | signoff-14, 090b9d0 |
| throughput | 64 cycles per block | 64 | signoff-14, 090b9d0 |
| power, workload at TT | at most 40.0 mW | 38.14 mW (release 1.3's grade 48.15) | signoff-14, 090b9d0 |
| power outside the macros | at most 20.5 mW | 19.12 mW (release 1.3's grade 22.03) | signoff-14, power-03 |
| SLVT share | at most 25% of cells | 5.73% | signoff-14, 090b9d0 |
| outline | die 234.36 x 117.18 um | 27,462.3 um2 (goal met), 53.4% utilization | signoff-14, 090b9d0 |
| drop-in | release 1.3's grade's outline, pins, layers and order | 955 pins and the outline equal | signoff-14, 090b9d0 |
| placed cells | at most 85,000 | 42,981 with 798 spare cells | signoff-14, 090b9d0 |
| spare cells | islands about 20 um apart | 57 islands of 14; every cell within 13.8 um of one | signoff-14, 090b9d0 |
| SRAM clock lead | hold at every macro input, no hold buffer on a macro pin | leads 72 to 77 ps at SS; hold +20.7 ps or more at FF; no hold buffer | grade-gates-01, b1200d7 |
| clock gates | gating check at every gate | 206 gates, setup +68.1 ps or more at SS, hold +59.7 ps or more at FF | grade-gates-01, b1200d7 |
| static IR drop, macros at 3.0 mW | 2% per rail | 0.38% VDD, 0.44% VSS | signoff-14, 090b9d0 |
| DRC, LVS, antennas | clean | clean; ASAP7 has no antenna rules | signoff-14, 090b9d0 |
| coverage | 90% lines and branches | open, `tool:` row: the coverage build fails the reset run at 800 ps; stand-in passes | signoff-14, 090b9d0 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | signoff-14, 090b9d0 |
| macro gate faults | the bench fails each | 12 of 12 | signoff-14, 090b9d0 |

Against release 1.3's grade, the macro clock gates save 7.10 mW, all of it
the fakeram Liberty's charge for idle clock edges, and the logic 2.91 mW
outside the macros. Without the idle-edge energy release 1.3's grade would
read 41.05 mW and revision 2 the same 38.14 mW (doc/release-2.1.rst).

## Release 1.3 (history)

Release 1.3 is commit c007690 (tag `v1.3` did not reach the repository). It
puts ECO 1 on the 1.25 GHz grade's frozen base as well, so both products read
register map revision 2 (ID 0x544E5202 and the sticky STATUS bit
`OUT_STALL`) through metal ECOs; release 1.2 (commit 2581b68) holds the two
bases. Its levels and their figures, with the runs that made them:

- `tnr`, the 1.0625 GHz base: **SIGNOFF PASS** (signoff-08, signoff-11,
  records-02).
- `tnr_eco1`, ECO 1 on it: **SIGNOFF PASS** (signoff-10, signoff-11,
  records-02).
- `tnr_1250`, the 1.25 GHz base, and `tnr_1250_eco1`, ECO 1 on it:
  **SIGNOFF OPEN** on one `tool:` row each, the coverage build's reset run at
  800 ps; their `--release` runs fail on that row alone (signoff-11,
  records-02).

#### Base, 1.0625 GHz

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

#### Base, 1.25 GHz grade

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

#### ECO 1 on the 1.0625 GHz base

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

#### ECO 1 on the 1.25 GHz base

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

### Rebuilding release 1.3

Main's lock now holds revision 2's bench and limits, so a release 1.3 level
rebuilds from a clean checkout of c007690 with release 1.3's locked files
(the lock as it stood at that release) beside it as its lock:

```
mkdir rel13 && cd rel13
git clone <this repository> tnr && git -C tnr checkout c007690
mkdir shared && cp -r <release 1.3's locked files> shared/lock
cd tnr && rsync -rl --exclude pending ../shared/lock/ .
make signoff SIGNOFF_ARGS=--release                  # tnr
make ECO=1 signoff SIGNOFF_ARGS=--release            # tnr_eco1
make GRADE=1250 signoff SIGNOFF_ARGS=--release       # tnr_1250
make GRADE=1250 ECO=1 signoff SIGNOFF_ARGS=--release # tnr_1250_eco1
```

The recipe was run once for the four levels (runs/records-02.rst): the
verdicts were those above, every record check passed, and each final DEF
matched its record in `eco/`. Releases 1.0 (06c3c9e), 1.1 (51c9049) and
1.2 (2581b68) rebuild from their own commits in the same way; their tables
are in their release notes.

## Open items and known weaknesses

- `tnr_r2s` has no open sign-off item. Its setup is 2.2 ps below `tnr_r2`'s
  on the same `u_select` to `u_sad` paths, and its clock tree holds 123 more
  buffers (0.10 mW); neither was traced to a single cause
  (runs/signoff-16.rst). Its static drop, 0.40% a rail, is computed with an
  ideal supply on each of the 19 M9 straps a rail, so the new top must feed
  them all. Its pins move, so its top takes the new abstract and pin table.
- The derivative's macro clock lead of 65 ps was set after its first layout
  put four hold buffers on `u_win_odd`'s pins at 60 ps; that first layout
  had 10.5 ps more setup (runs/outline-01.rst).
- `tnr_r2` has no open sign-off item. `tnr_1250_r2` is SIGNOFF OPEN on its
  coverage `tool:` row alone, and its `--release` run fails on it: sign-off's
  line-coverage build misses the falling core_clk edges where the bench
  asserts and releases the core reset at 800 ps (`make GRADE=1250
  coverage-probe`, runs/signoff-14.rst). The stand-in passes, but the
  coverage percentages at 800 ps are not judged. Release 1.3's grade and its
  ECO stay SIGNOFF OPEN on the same kind of row, as recorded for that
  release.
- The grade's power goals hold with 1.86 mW (total) and 1.38 mW (outside the
  macros) to spare. Its worst pixel inputs have +13.3 ps of hold at FF,
  at the hold repair's margin, where release 1.3's grade had +20.7 ps
  (runs/signoff-14.rst). `make GRADE=1250 macro-pins` bounds the lag of the
  pixel inputs' port registers behind the registers' mean at 7.7 ps (release
  1.3's grade's 2.7 ps plus 5 ps, a margin we chose); it is 2.1 ps.
- In the grade `u_win_odd`'s gate hangs from the clock root through three
  balance buffers and the other three gates share one level-1 net
  (runs/grade-gates-01.rst). Why revision 2's worst `u_select` to `u_sad`
  path shares more of the tree than release 1.3's grade was not traced.
- The macro gates' saving rests on the fakeram Liberty, which charges an
  idle clock edge as much as an access. On a compiler SRAM most of the
  6.03 mW would not be there to save; the logic's 2.21 mW would.
- The SRAM clock lead is set by the tree step on the placement estimate.
  `u_cur` got one balance buffer and ended with 53 ps of lead at SS against
  the 60 ps aim, and the feed buffers of all four gates hang on one level-1
  tree net with wires of 40 to 100 um (runs/macro-clock-01.rst).
- Mutants: survivors 98 and 107 at the default seed, in both products, are
  proven equivalent by `make mutant-proofs`, but sign-off counts them. At seed 2 survivor 25
  (`ref_beat_index` bit 4 inverted in `ref_open`) survives, on release 1.3's
  RTL too; the bench is locked, and its cause was not traced. An enable held
  high on a stage-1 half or on the output packer's inputs would most likely
  stay undecided in sign-off's proof and count as a survivor; none was drawn
  at either seed (runs/power-02.rst).
- Sign-off's mutants group once failed to start a bench under heavy load
  (`Text file busy` on the bench's script), a race in the sign-off command
  (runs/signoff-11.rst).
- Hold at FF is +11.4 ps in `tnr_r2`, on scan-in paths inside `u_select`;
  the worst setup path is `u_select` into the `u_sad` row sums in both
  products.
- The design is smaller than first estimated: 33,422 cells after synthesis
  and 42,869 placed at `SAD_N` = 4 (runs/synth-sad-n.rst). No logic was
  added.
- The hand-off views' own extraction reads setup a few ps lower and hold a
  few ps higher than sign-off's parasitics (the integration notes).
- The static drop is computed with every M9 strap as an ideal source, so the
  top's share of the 2% must cover how it reaches those straps. There is no
  metal fill.
- The four-state reset check's runs from a random start put the whole block
  in two states, so only its run from an unknown start tests for unknown
  outputs.
- An event at A3 of a core reset is lost, and one at the edge before it counts
  only when A3 is a rising edge of cfg_clk (doc/interface.rst, section Resets).
- The SRAM macros have a typical timing view only and no layout of their own,
  so their paths, the power and the IR drop are estimates, and the top's GDS
  merge must bring the memory layout.
- The ECO scripts stay on main for revision 2's own metal ECOs, but their
  make include for ECO 1 stays at c007690, so a revision 2 ECO will need one
  of its own.

## Using it

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD with OpenSTA, Yosys with SBY, ABC and Z3, KLayout,
Verilator, and the four tools named in [tools/README.rst](tools/README.rst),
which says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench through sign-off with coverage and mutants, the four-state reset check, the flow through placement with its constraint and supply checks, the floorplan and scan checker, the spare islands' reach, the scan shift simulation, the equivalence check of the placed netlist, sign-off's early run, the checks' failing cases, the mutant proofs, and the drop-in check of the placed abstract with its failing case; then for the 1.25 GHz product its flow through placement with the constraint, supply, floorplan, spare and drop-in checks, sign-off's early run, and the four-state reset run at 800 ps with its failing case; then for the derivative in the smaller outline (`make ci-outline`) its flow through placement with the constraint, supply, floorplan and spare checks, sign-off's early run, the abstract check with its failing case, and the failing cases of the floorplan check and the cell check at its figures; and every level's figures (`make check-figures`) |
| `make check-figures` | prints the figures that our floorplan, cell, read-back and macro clock checks take at each level, read from the level's settings as those checks read them, and fails if a frozen level (`tnr_r2`, `tnr_1250_r2`, `tnr_r2s`) no longer has its own |
| `make outline-faults` | each of our checks at the figures of the derivative, `tnr_r2s`, on a bad input: the west stack lowered into its strip, every logic cell placed twice (placed and routed), a GDS one row taller than its outline, and the FF parasitics with twenty times the capacitance on the port registers' clock nets, which needs sign-off's parasitics |
| `make signoff` | everything from a clean checkout to the routed GDS and the hand-off views, then the full sign-off and our own checks on the final layout, the drop-in check and the tape-out record check included |
| `make GRADE=1250 ...` | any target for the 1.25 GHz product, `tnr_1250_r2`: its own build folder `build/tnr_1250_r2`, design description `design_1250.json`, flow settings `flow/config_1250.mk` and views `tnr_1250_r2.*` |
| `make OUTLINE=small ...` | any target for the derivative in the smaller outline, `tnr_r2s`: its own build folder `build/tnr_r2s`, design description `design_r2s.json`, flow settings `flow/config_r2s.mk` and views `tnr_r2s.*` |
| `make OUTLINE=small abstract-check`, `abstract-check-placed`, `abstract-check-broken` | the derivative's routed or placed abstract against `tnr_r2`'s pin table by name, direction, layer, edge and order, positions aside, and its failing case with two pins exchanged |
| `make OUTLINE=small pin-table` | writes the derivative's own pin table for the top, `eco/tnr_r2s_pins.txt`, from its abstract |
| `make GRADE=1250 grade-bench`, `grade-bench-broken` | the bench's `reset_core` run at 800 ps in the four-state simulator, the stand-in for the coverage row, and its failing copy |
| `make GRADE=1250 coverage-probe` | after `make GRADE=1250 signoff`: a copy of sign-off's coverage build with a probe of every clock edge and reset change around the failing beat |
| `make views` | the hand-off views in `build/tnr_r2/views` (`build/tnr_1250_r2/views` with `GRADE=1250`, `build/tnr_r2s/views` with `OUTLINE=small`): filled GDS, LEF abstract, Liberty at SS and FF, final netlist, SPEF at SS and FF, the SDC of each mode at each corner, and the scan order of every chain |
| `make views-readback` | reads every view back with OpenROAD, OpenSTA and KLayout, as the top would, into `build/tnr_r2/views/readback.txt` |
| `make congestion` | the router's trial route on the tree database: the tightest area against easy capacity |
| `make paths`, `make port-paths` | the five worst setup paths at SS and hold paths at FF, and the five worst from the inputs and to the outputs, with clock arrivals, after `make signoff` |
| `make macro-pins` | each SRAM's clock lead, hold and setup at its inputs, hold buffers at its pins and its clock gate's enable, and the pixel port registers' lag behind the registers' mean, at SS and FF, after `make signoff` |
| `make clock-gates` | every clock gate with its registers' arrivals and spread, each unit's gated and ungated mean, and every gate's gating check, after `make signoff` |
| `make power-breakdown` | the last sign-off run's power by group, unit, cell class and register, with each SRAM at the level's figure; `POWER_BASE` and `POWER_BASE_DEF` put another run beside it |
| `make dropin-check`, `dropin-check-placed` | the routed or placed abstract against release 1.3's pin table of the same product, `eco/tnr_r13_pins.txt` or `eco/tnr_1250_eco1_r13_pins.txt` |
| `make ir-compare` | the static drop with the flow's and sign-off's settings, one factor at a time, after `make signoff` |
| `make mutant-proofs` | formal equivalence runs for the mutants that sign-off leaves as survivors |
| `make measure-spares`, `make spare-picture` | the spare islands' count, mix, reach and scan chains, and a picture with them marked |
| `make freeze-record`, `freeze-check` | writes the level's tape-out record (`eco/tnr_r2.digest`, `eco/tnr_1250_r2.digest`, `eco/tnr_r2s.digest`) once, and checks a rebuilt final DEF against it |
| `make picture` | the routed layout's picture for this README |

`make signoff SIGNOFF_ARGS=--record` renews the level's figures in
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
- [doc/release-2.1.rst](doc/release-2.1.rst): what release 2.1 (revision 2 of the 1.25 GHz product) changes, what is signed off and what stays open
- [doc/release-2.0.rst](doc/release-2.0.rst): what release 2.0 (revision 2) changes, what is signed off and what stays open
- [doc/release-1.3.rst](doc/release-1.3.rst): what release 1.3 adds, what is signed off and what stays open
- [doc/release-1.2.rst](doc/release-1.2.rst): what release 1.2 adds, what is signed off and what stays open
- [doc/release-1.1.rst](doc/release-1.1.rst): what release 1.1 adds, what is signed off and what stays open
- [doc/release-1.0.rst](doc/release-1.0.rst): what release 1.0 contains and what stays open
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run that covers each
- [runs/index.rst](runs/index.rst): the run table and records
