Partition to GDS
================

Run ``sqm_corr_route_1`` takes the partition of commit 3301995 (the RTL of ``sqm_corr_place_4``)
from its placement through clock trees, hold repair, global and detailed routing, antenna
repair, the ECO stage, fill and GDS, with ``make sqm_corr-gds THREADS=12``. The flow files are
those of commit 7849815. Slack is read from the final database with its extracted SPEF, one
session with the slow and fast corners, 5% OCV derates and the SDC's uncertainty
(``reports/6_final.corners.txt``)::

    6_final slow  clk_core   setup WNS  -0.822 TNS    -52.64 failing   186  hold WNS   0.152
    6_final slow  clk_meas   setup WNS  -0.194 TNS     -0.24 failing     3  hold WNS   0.115
    6_final fast  clk_core   setup WNS   1.334 TNS      0.00 failing     0  hold WNS   0.032
    6_final fast  clk_meas   setup WNS   1.503 TNS      0.00 failing     0  hold WNS   0.041

================  ===============  ==================  =========================
Stage             clk_core WNS     clk_core TNS        Other
================  ===============  ==================  =========================
Placement         -0.270 ns        -0.27 ns (1)        ideal clocks
Clock trees       -0.355 ns        -0.35 ns (1)        hold +0.050 ns fast
Global route      -1.019 ns        -126.09 ns (637)    overflow 0, 8 diodes
Detailed route    -0.822 ns        -52.64 ns (186)     0 router violations
Final             -0.822 ns        -52.64 ns (186)     1 antenna net, 57%
================  ===============  ==================  =========================

Clock trees
-----------

The clk_meas root was padded to the clk_core tree's insertion delay, and the trees reach their
sinks 0.030 ns apart on average at the slow corner (``reports/6_final.clock_trees.txt``)::

    6_final slow  clk_core  insertion mean 2.154 min 1.945 max 2.393 ns, skew 0.447 ns
    6_final slow  clk_meas  insertion mean 2.124 min 1.957 max 2.339 ns, skew 0.383 ns
    6_final fast  clk_core  insertion mean 0.935 min 0.842 max 1.031 ns, skew 0.189 ns
    6_final fast  clk_meas  insertion mean 0.931 min 0.857 max 1.062 ns, skew 0.205 ns

Insertion stays within the plan's 2.4 ns a partition. Skew within each tree is 0.45 and 0.38 ns
at the slow corner, against the plan's 0.20 ns: the tree builder balances each clock gate's
branch on its own, and the gated accumulator banks come out later than the free registers.

Routing
-------

Global routing ran with 0.45 on Metal2, 0.35 on Metal3 and 0.1 above, no overflow, and 2 minutes
18 seconds. The first global route stopped in antenna repair with ODB-0373, since a diode cannot
join the dont_touch net of a hold delay cell; the kept nets are now opened for the repair alone.
Detailed routing took 51 minutes in all: 26 minutes to a clean first route (27,785 violations
after the first pass, 0 after the fifth), then two rounds of antenna repair with diodes (332 nets,
then 8) and routing again. One net still breaks the antenna rule after the second round, and the
stage stops there (``reports/5_2_route.antennas.txt``)::

    Net: g_channel\[2\].u_channel.u_correlator.g_tap\[2\].signed_i\[6\]
      Pin:   _54488_/B (sg13g2_nor2_1)

Setup
-----

Setup loses 0.55 ns from the tree to the final database. The worst path runs from a channel's
``slot_mark`` register to its carrier frequency registers, and most of its excess is one weak
gate driving a long net and a late launch::

    g_channel[2].u_channel.slot_mark[0]_reg/CLK      clock network delay  2.349
    _57019_/Y (sg13g2_nand2_1)      127 fF   slew 1.184   delay 0.959
    _57020_/Y (sg13g2_nand2_2)       74 fF   slew 0.499   delay 0.734
    g_state[1].carrier_freq[8]_reg/CLK               clock network delay  1.969
    slack (VIOLATED)                                                      -0.822

The capture register is clocked 0.38 ns before the launch register, which is the tree skew above.
A sizing ECO on the routed database resized 113 cells up and then could not be routed: first the
resizer stopped with RSZ-0074 (a net estimated from the incremental global routes found a route
to one of its two pins), then the incremental detailed route stopped with DRT-1010 on a
non-orthogonal Metal2 wire of a net the round had not touched
(``g_integration[0].u_integration.sum_i[26]``). The ECO stage therefore repairs hold alone, and
hold is met at both corners, so it left the database as routed. The setup misses stand, listed in
the sign-off pending rows with their figures.

What was not done: no second ECO attempt, no useful-skew repair of the gated branches, and no
drawing of the congestion map. The picture is ``sqm_corr_routed.png`` (from
``make pictures-routed``), with the TopMetal1 straps, the Metal5 bus to the integration units
above the two SRAMs, and Metal4 over the rows.
