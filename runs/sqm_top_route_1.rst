Top to GDS
==========

Run ``sqm_top_route_1`` takes the top of commit 3301995 (RTL) with the flow of commit 7017138
from synthesis to GDS, with ``make sqm_top-gds THREADS=10``, on the partition's abstract and GDS
from ``sqm_corr_route_1``. It took 74 minutes: placement 7, clock trees 9, global routing 1.5,
detailed routing 37 with two antenna rounds, and the rest under two minutes a stage. Slack is read
from the final database with its extracted SPEF, with the slow and fast corners in one session
(``reports/6_final.corners.txt``).

Floorplan and placement
-----------------------

A first attempt with the 260 um strip of ``sqm_top_place_4`` never finished global routing: it
ran 24 rounds without clearing overflow, and a two-round run with the overflow allowed left
162,840 on Metal3 and Metal5, spilling over the partitions (``capacity:0`` cells at y = 626 to
835 um, inside the partition row). The partitions block every signal layer, so all of the top's
horizontal wiring runs in the strip. The rounds were also slow because the tree builder's double
spacing on 1,573 clock nets made the router drop that rule one net at a time and restart
(GRT-0273, over 100 times). The strip is now 480 um (die 8089.44 by 1496.88 um), the clock nets
route at the default rule, and the top's layer adjustments are 0.2, 0.15 and 0.05. Global routing
then finished in 80 seconds with no overflow, using 26% of Metal3 and 12% of Metal5.

The placement of this run (``reports/3_place.clocks.txt``, ideal clocks)::

    3_place clock clk_core   setup WNS   0.116 TNS      0.00 failing     0
    3_place clock clk_meas   setup WNS   1.855 TNS      0.00 failing     0
    3_place clock clk_smp    setup WNS  -0.870 TNS     -0.87 failing     1
    3_place clock hclk       setup WNS   7.374 TNS      0.00 failing     0

The clk_smp miss is the func-mode scan path from ``scan_lockup_0``, a clk_core lockup latch
placed about 2,000 um from the capture register that follows it in the chain.

Clock trees
-----------

The trunks reach the partitions' clock pins at 2.51 to 2.60 ns (slow), against the plan's 2.4 ns,
and no buffer was needed to balance a partition's two pins. The top's registers hang on taps beside
each partition, and each tap was padded (11 to 15 buffers on clk_core, 6 on clk_meas) until its
registers met the partitions' flops, 4.605 ns on average::

    6_final slow  clk_core  insertion mean 4.348 min 0.501 max 4.615 ns, skew 4.114 ns
    6_final slow  clk_meas  insertion mean 4.644 min 2.513 max 5.150 ns, skew 2.637 ns
    6_final slow  clk_smp   insertion mean 4.195 min 3.835 max 4.252 ns, skew 0.417 ns
    6_final slow  hclk      insertion mean 0.743 min 0.732 max 0.750 ns, skew 0.017 ns

The clk_core minimum is the root group (dividers, root reset synchronizer, ``div_sync`` sampler),
which the clock unit clocks ahead of every tree by design; the clk_meas minimum is the partitions'
clock pins, which count as sinks in this report. Without them the top's own sinks spread over
about 0.3 ns on clk_core and 0.6 ns on clk_meas, above the plan's 0.2 ns.

Timing
------

::

    6_final slow  clk_core   setup WNS  -3.142 TNS     -5.77 failing     7  hold WNS  -0.023
    6_final slow  clk_meas   setup WNS   1.638 TNS      0.00 failing     0  hold WNS  -0.163
    6_final slow  clk_smp    setup WNS  -1.366 TNS     -1.37 failing     1  hold WNS   0.332
    6_final fast  clk_meas   setup WNS   3.160 TNS      0.00 failing     0  hold WNS  -1.073
    6_final fast  clk_smp    setup WNS   1.029 TNS      0.00 failing     0  hold WNS  -0.269

Every clk_core setup miss touches the root group. ``div_sync`` is budgeted from the mean clock
arrival (4.70 ns), but its sampler is clocked at 0.47 ns, so the input loses the whole tree::

    clock network delay (propagated)    4.700   input external delay 2.900
    div_sync (in) ... u_clock_reset.u_divider.sync_sample_reg/D          8.833
    u_clock_reset.u_divider.sync_sample_reg/CLK  clock network delay     0.466
    slack (VIOLATED)                                                    -3.142

The other misses run inside the divider (``restart_age`` to ``meas_divided``, -1.025 ns) through
four sg13g2_dlygate4sd3_1 cells (3 ns at the slow corner) that the fast-corner hold repair put on
a net that the root group shares with registers on the trees, where a root register's early edge
reaches a tree register about 1.8 ns late (fast). Both need the RTL to register what crosses
between the root group and the trees, and ``div_sync`` to be sampled on a tree register first.

Routed hold misses 45 clk_meas endpoints at the fast corner (-1.073 ns). A hold repair round on the
routed database (new cells legalized with every other cell locked) stopped in the incremental
detailed route with DRT-1010 on non-orthogonal wires of nets it had not touched, as on the
partition, so the ECO stage leaves the top as routed.

Routing
-------

Detailed routing was clean after the fifth pass (22,501 violations after the first), and two
rounds of diodes took the antenna nets from 105 to 7, then to the count in
``reports/5_2_route.antennas.txt``. Before global routing, 300 diodes went beside the partitions'
input pins and 362 beside the gates that partition outputs drive (893 antenna cells in all in the
final netlist). The picture is ``sqm_top_routed.png``: the four partitions as hatched blocks along
the south edge, the five SRAMs on the strip's north edge, and the Metal5 bus running along the
strip's middle third with the TopMetal2 grid over all.

What was not done: no congestion map was drawn for the 480 um strip, no routed ECO, and the
partition's abstract carries no antenna figures, so the diodes at its pins are the flow's own
protection, not a checked one.
