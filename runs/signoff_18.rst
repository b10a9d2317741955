Clock tree rework, seventh whole run (branch clock-rework): the closure run
===========================================================================

``make signoff`` from an empty build folder on branch ``clock-rework``, started at 14:43 on
23 December 2026 at the pinned thread counts, ended after 17,222 s with **12 passed, 0 failed**.
It started from commit a2e7ffd; at 15:53, while the partition's steps ran, its worktree moved to
commit d34565a, which changes only ``flow/sqm_top/eco.tcl`` (the walk that finds hold delay cells
on input ports' paths, ``runs/sqm_eco_ports_5_trials.rst``). No stage had read that file by then:
the top's ECO stage started at about 16:50, so every stage ran from the files of d34565a. Until
16:26 run ``signoff_17`` and, until 17:15, the trial of the same ECO shared the machine, which
lengthened the partition's build and the top's build against ``signoff_16``.

Against ``signoff_17`` (commit 18c8674) the top's ECO times its ports against the mean clock
arrival over both levels as well as its own, runs the shift pass a corner at a time, makes new
hold delay cells on input ports' paths the smallest that keep the margin, caps each register
delay chain at its room and runs the registers pass twice; the partition's abstract writes the
sinks behind each clock pin, and the final stage checks clock pin slew at the typical corner.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               3,613 s     passed
sqm_corr-abstract          107 s       passed (views and sink files at three corners)
sqm_corr (sign-off)        2,635 s     **SIGNOFF PASS**, 29 checks: setup +0.138 ns, hold
                                       +0.062 ns, power 92.5 mW, die area 1,902,000 um2
sqm_top-gds                11,850 s    passed; ECO: 6 pin buffers; registers passes 255 and 92
                                       delay buffers; hold buffers 8 and 23 (registers passes),
                                       21, 9 and 16 (shift at slow, typical, fast; 37 of 37 port
                                       cells made smaller), 59 and 2 (functional fast); final
                                       stage clock pin slew 121 ps at the typical corner
sqm_top (sign-off)         641 s       **SIGNOFF PASS**, 30 checks: setup +0.082 ns, hold
                                       +0.047 ns, power 382.5 mW, die area 11,581,500 um2; DRC,
                                       LVS, ``levels``, ``clocks`` and ``crossings`` among them
simulations, floorplan     380 s       passed (divider phase 182 s, scan shift 140 s, four-state
                                       53 s, floorplan 5 s)
check-crossings            135 s       **passed**: 21,436 rows met in 6 sessions
check-flat-timing          458 s       **passed** in all 4 sessions: func slow setup +0.044 ns,
                                       hold +0.140 ns; func fast hold +0.030 ns; shift hold
                                       +0.041 ns slow, +0.032 ns fast
check-clock-targets        418 s       **passed** at both corners
=========================  ==========  ============================================================

Clock targets (``make check-clock-targets``):

==============================================  ==============  ==============
Figure                                          slow            fast
==============================================  ==============  ==============
insertion, clk_core / clk_meas (ns)             4.788 / 4.892   2.038 / 2.096
skew within clk_core / clk_meas (ns)            0.499 / 0.448   0.290 / 0.206
skew within clk_smp / hclk (ns)                 0.435 / 0.399   0.430 / 0.212
flat crossing skew, clk_core and clk_meas       0.500 ns        0.245 ns
flat crossing skew, clk_core and clk_smp        0.478 ns        0.131 ns
==============================================  ==============  ==============

The 11 registers on the dividers' clock root (0.465 to 0.497 ns at the slow corner) are listed
apart from the skew within clk_core, as the check states. The figures of the trial on
``signoff_16``'s layout (``runs/sqm_eco_ports_5_trials.rst``) came out the same here at the
thread count of the run: skew within clk_meas 0.448 ns, flat setup +0.044 ns.

The wall time, 17,222 s, is within the five hours that the release run may take, with two other
runs sharing the machine for part of it; ``signoff_17`` alone on the machine until 14:43 took
2,854 s for the partition's GDS against 3,613 s here.

The layout pictures ``runs/signoff_18_sqm_top_routed.png`` and
``runs/signoff_18_sqm_corr_routed.png`` are written by ``make pictures-routed`` on this run's
build folder (``flow/stages/picture.tcl``), and ``runs/signoff/*.signoff_18.log`` are the
sign-off command's logs of the two levels, copied from the build folder.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff_18`` on this run's build folder wrote the 87 hand-off views and
their manifest, and ``make check-handoff`` read each back: 172 checks passed, 0 failed. The
read-back was seen to fail on a Liberty view cut to half its length (``runs/signoff_11.rst``), and
on a halved LEF, a missing SPEF and an open supply pin when it was written (commit ee93e20).
