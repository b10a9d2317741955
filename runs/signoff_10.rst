Release run of commit 95592f3 from an empty build folder
========================================================

``make signoff`` from a checkout of commit 95592f3 with an empty build folder under
``/var/cache``, on a machine of 15 cores and 48 GiB, with the Makefile's pinned thread counts:
12 for the partition's build, 4 sign-off jobs for the partition beside 10 threads for the top's
build, then 8 sign-off jobs for the top beside the simulations. Both levels give **SIGNOFF PASS**.
The project's own crossing report, flat timing and clock targets miss at the slow corner, so the
run ends with failed steps, and the release targets that they measure are open. Every figure of
both levels equals that of ``runs/signoff_9.rst`` (same layouts, built again from nothing). Each
level's sign-off console is in ``runs/signoff/``, named with this run.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,894 s     passed: ``sqm_corr_route_5`` built again
sqm_corr-abstract          93 s        passed: three timing views, a session each
sqm_top-gds                2,089 s     passed, beside the partition's sign-off
sqm_corr (sign-off)        2,311 s     **SIGNOFF PASS**, 29 checks passed
check-divider-phase        182 s       passed (RTL and the final netlist)
check-scan-shift           146 s       passed
check-reset-x              56 s        passed
check-floorplan            5 s         passed
sqm_top (sign-off)         747 s       **SIGNOFF PASS**, 30 checks passed (DRC, LVS and
                                       ``levels`` included)
check-crossings            160 s       failed: 4 of 6 sessions, all at the slow corner
check-flat-timing          532 s       failed: functional mode at the slow corner
check-clock-targets        441 s       failed at the slow corner, passed at the fast one
=========================  ==========  ============================================================

Wall time in all: 7,196 s (2 h 0 min); the run ended ``9 passed, 0 open, 3 failed``, within the five hours of the release target.

Figures
-------

``sqm_corr``: setup +0.140 ns at the slow corner, hold +0.059 ns (shift, fast), power 80.6 mW,
die area 1,901,952 um2 against the goal of 1,902,000.

``sqm_top``: setup +0.117 ns at the slow corner, hold +0.037 ns (functional, fast), power
334.3 mW with its four partitions and SRAMs, die area 11,581,498 um2 against the goal of
11,581,500.

Own checks: the crossing report misses 225 of 14,182 endpoint rows, at the slow corner only
(flat setup -0.241 ns, flat crossing skew 0.847 ns, partition alone 0.736 ns, top alone
0.681 ns); flat timing misses setup at the slow corner in functional mode (-0.241 ns on 19
clk_meas endpoints, -0.078 ns on 8 clk_core endpoints) and meets it in the other three sessions;
clock targets meet insertion delay (5.040 ns on clk_core and 5.083 ns on clk_meas against 5.1)
and miss skew at the slow corner (within clk_core 0.704 ns, within clk_meas 1.357 ns, crossing
0.847 ns flat, against 0.6); every target is met at the fast corner. Causes are in
``runs/signoff_9.rst``.
