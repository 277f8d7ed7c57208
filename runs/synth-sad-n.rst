SAD neighbourhood size at first synthesis
=========================================

The plan sizes the block at about 47,000 placed cells with a 4x4 SAD patch,
and accepts any patch edge from 2 to 4 after trial synthesis. We synthesized
the full RTL once for each value of ``SAD_N`` with the project's synthesis
script at the slow corner (LVT with SLVT allowed, 941 ps), changing nothing
but the package constant. Commit 35b2496 (RTL), script as of commit 18611b7.

======  ======  =========  ==================  ======
SAD_N   cells   registers  area with macros    SLVT
======  ======  =========  ==================  ======
2       26,699  n/a        n/a                 1.40%
3       29,524  n/a        n/a                 1.62%
4       33,341  13,208     12,125 um2          2.34%
======  ======  =========  ==================  ======

The register and area columns were only read for the value that was kept.
Every value falls short of 47,000, so the value nearest the plan is the largest
one, and ``SAD_N`` stays at 4. The plan's estimate counted about 35,000 logic
cells; the selects and SAD trees came out smaller because the row registers
present clamped rows and the select needs only a column choice.

Placed, the design has 35,492 cells without taps (run place-01), so the
block is about a quarter under the planned size. That is a sizing estimate of
the plan that does not hold, not a target, and no logic was added to reach it.
The locked ceiling of 94,000 cells is far away.

The first review's finding R7 (a ceiling of twice the estimate) is answered
by this record: the count is set by the design, and the README reports placed
cells against 47,000.
