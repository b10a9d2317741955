Tap count from the first synthesis
==================================

The partition was synthesized once at each allowed tap count, from the RTL of commit 8fd75a2 with
only the package's ``NUM_TAPS`` changed in a scratch copy, by the project's own synthesis stage
(``flow/stages/synth.tcl``, slow Liberty, adders mapped as Kogge-Stone, ABC mapping for delay at
5.714 ns). The counts are those of ``reports/synth_stat.txt``. Synthesis adds no buffers, so only
the six tie cells and the two SRAM macros separate the two cell counts below. The logic area leaves
out the two SRAMs (100,978 um2).

=========  ======  ================  ======  ===========  ===========  ==========  ==========
NUM_TAPS   Cells   Without buffers,  Flops   Hold delays  Clock gates  Logic area  Area with
                   ties and SRAMs                                      (um2)       SRAMs (um2)
=========  ======  ================  ======  ===========  ===========  ==========  ==========
5          39,349  39,341            8,074   217          57           674,176     775,154
6          42,428  42,420            8,850   217          57           733,836     834,814
7          45,093  45,085            9,626   217          57           792,708     893,686
8          48,253  48,245            10,402  217          57           853,130     954,108
=========  ======  ================  ======  ===========  ===========  ==========  ==========

Every setting is more than twice the plan's estimate of 18,000 cells a partition, and five taps
comes nearest to it, so ``NUM_TAPS`` is set to 5. Each tap adds about 3,100 cells, 776 flops (a
24-bit I and Q accumulator and dump register for each of the eight slots, and one tap-line bit for
each slot) and 60,000 um2. Extrapolated to no taps at all, the partition would still hold about
23,800 cells, so no allowed setting reaches the estimate. The count is high because the mapping for
delay uses many small cells: the area is close to the plan's, whose 1.5 mm2 of core at 56% holds
about 0.84 mm2 of cells. The flops also exceed the plan's count (8,074 at five taps, where the
plan's 8,900 at seven taps scales to about 7,400). The difference was not broken down further.

All four counts lie under the sign-off size bar of 1.5 times the locked 36,000 cells (54,000).

Not done here: placement of the settings other than 5 and 7, so their utilization and timing are
not known.
