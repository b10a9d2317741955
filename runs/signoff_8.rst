First release run of commit 38360d6
===================================

``make signoff`` from a checkout of commit 38360d6, with the partition's stages rebuilt from
synthesis (their stamps had changed with that commit, so every stage ran) and the top's from
synthesis, in a build folder under ``/var/cache``, on a machine of 15 cores and 48 GiB. Thread
counts were the Makefile's pinned ones: 12 for the partition's build, 4 sign-off jobs for the
partition beside 10 threads for the top's build, then 8 sign-off jobs for the top beside the
simulations. The run took 4,455 s in all and ended ``4 passed, 0 open, 8 failed``. Its console
output is summarised here; the partition's sign-off console is in
``runs/signoff/sqm_corr.signoff_8.log``.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,260 s     passed: ``runs/sqm_corr_route_5.rst``
sqm_corr-abstract          64 s        passed: three timing views, each in a session of its own
sqm_corr (sign-off)        1,814 s     FAIL on one item alone: the pending row ``sqm_corr:slack``
                                       had nothing failing under it (setup +0.140 ns, hold
                                       +0.059 ns); 28 checks passed
sqm_top-gds                1,212 s     failed: the top's ECO pass in shift mode stopped while
                                       reading ``shift.sdc`` (``scan_in[19] already has an input
                                       delay with a reference pin``), since it read the functional
                                       constraints first
check-divider-phase        29 s        failed: no final netlist of the top
check-scan-shift           29 s        failed: no final netlist of the top
check-reset-x              46 s        passed
check-floorplan            5 s         passed
sqm_top (sign-off)         268 s       FAIL: no layout; 6 checks passed (lock, design, bench,
                                       mutants and two more that need no layout)
check-crossings            20 s        failed: the partition's four sessions ran (26 of 970
                                       clk_meas to clk_core endpoints at the slow corner over the
                                       skew limit, -0.736 ns against 0.6, setup +0.245 ns); the
                                       top and flat sessions had no inputs
check-flat-timing          0 s         failed: no inputs
check-clock-targets        1 s         failed: no inputs
=========================  ==========  ============================================================

Partition sign-off
------------------

Every check of the partition passes: lock, design, size, placement, structure, grid, antenna,
parasitics, electrical (19 of 19), corners, routing, crossings, LVS, constraints, exceptions,
clocks, SDC, macros, equivalence, power (80.6 mW), bench (14 of 14), coverage, IR drop, RTL, gate
level (20 of 20), DRC (3 of 3), mutants and the die area goal (1,901,952 um2 against 1,902,000).
Slack passes 36 of its 37 items: setup +0.140 ns at the slow corner
(``code_measurement[0]_reg`` to ``look_tap_reg`` in channel 2), hold +0.059 ns in shift mode at
the fast corner. The 37th item is the stale pending row, which the pending list of the next
commit drops.

Top build
---------

The top's stages ran to extraction against the partition's final views: clock trees 135 s, hold
passes 156 s, global route 42 s, detailed route 738 s at 10 threads. The partition pins were
balanced after global routing to 2.605 ns with 6 buffers, spread 0.055 ns. Before its ECO the
routed top read, at the fast corner, hold +0.005 ns on clk_meas and +0.058 ns on clk_core, and
clk_smp's tree a skew of 0.300 ns (1.284 ns on the trial before the clock nets were kept from
repair). The functional ECO pass found hold met; the shift pass stopped as above. Commit c5dd6ab
reads each non-functional mode's constraints alone in the ECO.
