Partition placement with the pipelined channel
==============================================

Run ``sqm_corr_place_4`` places the partition of commit 2702026, whose channel adds its NCO words
a byte at a time in prefix adders a cycle ahead of the step, copies the step marks and sub-slot
selects for each channel and each group of about 32 bits, and gives the correlator the cycles
after the wipe-off. The stage and its settings are those of ``sqm_corr_place_2`` (timing repair
with a 0.1 ns margin, rebuffer chains of eight or more removed), and slack is read the same way:
slow corner, ideal clocks, scan registers and clock gates in, 5% OCV derates and the SDC's
uncertainty, from placement parasitics (``reports/3_place.clocks.txt``)::

    3_place clock clk_core   setup WNS  -0.270 TNS     -0.27 failing     1  hold WNS   0.359
    3_place clock clk_meas   setup WNS   0.127 TNS      0.00 failing     0  hold WNS  -0.457

=============  ======================  ======================
Figure         sqm_corr_place_2        sqm_corr_place_4
=============  ======================  ======================
RTL commit     aa7b722                 2702026
Cells          39,349 (synthesis)      44,042 (synthesis)
clk_core WNS   -0.857 ns               -0.270 ns
clk_core TNS   -293.2 ns (1,125)       -0.27 ns (1)
clk_meas WNS   +0.274 ns               +0.127 ns
Die            1950.24 x 975.24 um     2003.52 x 1001.70 um
Utilization    56%                     53% (1,030,074 um2)
=============  ======================  ======================

clk_core now meets the bound of 5% of the period (-0.29 ns). The one endpoint that misses is the
look-ahead tap register of channel 0, reached from a flag register of the NCO load unit through
the selection of a pending code phase and a 6-bit compare, 26 gates deep::

    u_nco_load.g_slot[1].g_field[1].flag_reg/Q (sg13g2_sdfrbpq_1)   0.771
    ...
    g_channel[0].u_channel.look_tap_reg/D (sg13g2_sdfrbpq_1)        5.446
    library setup time                                              -0.367
    slack (VIOLATED)                                                -0.270

The hold misses on clk_meas (121 endpoints, worst -0.457 ns) are those of ideal clocks, where the
clk_meas registers that capture from clk_core see no tree. The clock tree stage pads the clk_meas
root to the clk_core insertion delay and repairs hold at the fast corner.

The die grew with the cell count, since the floorplan sizes the core from the synthesized area at
the 56% target with 18% placement growth. Placement used less of that growth than the rule allows
(53%). No picture was taken of this placement. The routed picture of the same RTL is in
``sqm_corr_routed.png``.
