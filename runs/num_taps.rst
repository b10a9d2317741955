Tap count from the first synthesis
==================================

The partition was synthesized once at each allowed tap count, from the RTL of commit 8fd75a2 with
only the package's ``NUM_TAPS`` changed in a scratch copy, by the project's own synthesis stage
(``flow/stages/synth.tcl``, slow Liberty, adders mapped as Kogge-Stone, ABC mapping for delay at
5.714 ns). The counts are those of ``reports/synth_stat.txt``. Synthesis adds no buffers, so the
count with and without buffers is the same. Two SRAM macros and six tie cells are included.

=========  ======  =======  ===========  ==========  ======================
NUM_TAPS   Cells   Flops    Hold delays  Clock gates  Area (um2, SRAMs in)
=========  ======  =======  ===========  ==========  ======================
5          39,349  8,074    217          57          775,154
6          42,428  8,850    217          57          834,814
7          45,093  9,626    217          57          893,686
8          48,253  10,402   217          57          954,108
=========  ======  =======  ===========  ==========  ======================

Every setting is more than twice the plan's estimate of 18,000 cells a partition, and five taps
comes nearest to it, so ``NUM_TAPS`` is set to 5. The count is high because the mapping for delay
uses many small cells: the area is close to the plan's, whose 1.5 mm2 of core at 56% holds about
0.84 mm2 of cells, and each tap adds about 3,100 cells and 60,000 um2. The flops also exceed the
plan's count (8,074 at five taps, where the plan's 8,900 at seven taps scales to about 7,400). The
difference was not broken down further.

All four counts lie under the sign-off size bar of 1.5 times the locked 36,000 cells (54,000).

Not done here: placement of the settings other than 5 and 7, so their utilization and timing are
not known.
