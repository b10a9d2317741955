Release 2.0 rebuilt on a new machine
====================================

``make signoff`` of main at commit f1dd0e0, whose flow, RTL and constraints equal release 2.0's
(commit d34565a), ran from an empty build folder on a newly installed machine of the same kind,
started at 01:28 on 24 December 2026 at the pinned thread counts. It ended after 17,539 s with
**12 passed, 0 failed**. Other work shared the machine throughout (the ECO's trials at four
threads, bench, coverage and mutant runs of revision 2, and a CI run), so the wall times are
longer than on an idle machine. The build is the start database of the ECO to revision 2
(``runs/sqm_top_eco_1.rst``).

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,893 s     passed
sqm_corr-abstract          83 s        passed
sqm_corr (sign-off)        2,737 s     **SIGNOFF PASS**, 29 checks: setup +0.138 ns, hold +0.062 ns
sqm_top-gds                12,837 s    passed
sqm_top (sign-off)         727 s       **SIGNOFF PASS**, 30 checks: setup +0.082 ns, hold +0.047 ns,
                                       power 382.5 mW
simulations, floorplan     415 s       passed (divider phase 206 s, scan shift 150 s, four-state
                                       53 s, floorplan 6 s)
check-crossings            160 s       **passed**: 21,436 rows met in 6 sessions
check-flat-timing          495 s       **passed**: func slow setup +0.044 ns, func fast hold
                                       +0.030 ns, shift hold +0.041 ns slow and +0.032 ns fast
check-clock-targets        344 s       **passed**: slow insertion 4.788 / 4.892 ns, skew within
                                       clk_core 0.499, clk_meas 0.448, clk_smp 0.435, hclk 0.399 ns;
                                       flat crossing skews 0.500 / 0.478 ns (slow), 0.245 / 0.131
                                       ns (fast)
=========================  ==========  ============================================================

Every sign-off figure and every own-check figure above equals ``signoff_18``'s, so the flow
repeats exactly on a new machine at the pinned thread counts. ``runs/signoff.csv`` holds the
figures that this run's sign-off recorded.
