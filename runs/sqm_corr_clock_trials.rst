Partition clock trees, buffer spacing and branch balance
========================================================

These trials ran the partition's tree stage in scratch build folders on the placement of
``sqm_corr_route_3`` (its ``3_place.odb``), to find what set the partition's tree skew of 0.678 ns
and insertion of 2.5 ns at sign-off (``signoff_5``). Figures are at the slow corner with placement
parasitics, each sink midway between its early and late arrival, before timing repair.

Cause
-----

A listing of every clk_core sink of ``sqm_corr_route_3``, grouped by the clock gate above it,
showed that the branches below each gate are tight (mostly under 0.05 ns) but that their means
lie 0.53 ns apart, from the dump gates (2.235 ns) to four NCO shadow gates (2.65 to 2.77 ns), which
the tree builder had given chains of up to seven latency buffers::

    u_dump.g_slot[3].u_gate.u_gate                   240 mean 2.235 min 2.083 max 2.259
    (ungated)                                        958 mean 2.458 min 2.265 max 2.535
    u_nco_load.g_slot[5].g_field[2].u_gate.u_gate     32 mean 2.765 min 2.762 max 2.769

The tree was also deep: with a buffer every 100 um, a sink at the far end of the partition passed
about ten ``sg13g2_buf_8`` from the tree's root, each 0.11 to 0.14 ns.

Trials
------

============================================  =========  =========  =========  =========
Tree                                          clk_core   clk_core   clk_meas   clk_meas
                                              mean (ns)  skew (ns)  mean (ns)  skew (ns)
============================================  =========  =========  =========  =========
``sqm_corr_route_3``, buffer every 100 um     2.248      0.646      2.295      0.591
the same, gated branches balanced (trial)     2.430      0.351      2.427      0.380
buffer every 250 um                           1.917      0.378      1.947      0.555
buffer every 250 um, branches balanced,       1.931      0.359      1.950      0.567
clk_meas padded (``sqm_corr_route_4``)
============================================  =========  =========  =========  =========

The balancing (``balance_clock_branches``) removes a latency buffer whose sinks all arrive late,
and otherwise puts ``sg13g2_buf_8`` cells in front of each gate whose sinks arrive early, in six
rounds. On the deeper tree it halved the skew. On the tree with a buffer every 250 um, whose
gated branches came out closer, it gained only 0.02 ns. clk_meas has no gate: its spread is set
by the two SRAM clock pins, which reach their macros late behind a buffer that the flow gives any
clock pin with a slow edge (2.34 ns against a mean of 1.95 ns), and by a few registers that the
tree builder hung on upper-level buffers (1.78 ns).

What is left open: the SRAM clock pins and the upper-level registers (review row K2), and the
distribution of the top, which the partition trees do not change.
