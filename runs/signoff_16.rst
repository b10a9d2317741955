Clock tree rework, fifth whole run (branch clock-rework)
=========================================================

``make signoff`` of commit 1397ff5 on branch ``clock-rework`` from an empty build folder, at the
pinned thread counts, started at 08:14 on 23 December 2026 and ended after 10,431 s. Against
``signoff_15`` it lets repair size scan registers up (``sg13g2_sdfrbpq_2``), releases in the ECO
route's trials the held nets on the pins beside a violation, routes violations left after the
ECO's route again in sessions of their own, and places the register whose shift path enters the
root registers with them under the clock pin (``runs/sqm_eco_route_4_trials.rst``). A first
start of commit b1177c6 stopped in the partition's tree stage after 223 s: a dummy load of the
tree builder under a gated branch had no output net; commit 1397ff5 skips it, and the run above
started again from an empty folder. ``make ci`` passed 11 of 11 in 497 s on commit 1397ff5.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               3,058 s     passed; the ECO found setup -0.006 ns, sized to +0.086 ns on
                                       the extracted wires, routed 53 nets clean after five trials;
                                       final stage setup +0.082 ns, hold +0.020 ns
sqm_corr-abstract          68 s        passed
sqm_corr (sign-off)        2,071 s     **SIGNOFF PASS**, 29 checks: setup +0.138 ns, hold
                                       +0.062 ns, power 92.5 mW, die area 1,902,000 um2
sqm_top-gds                5,953 s     passed; ECO: 6 pin buffers, 258 register delay buffers
                                       (their route: 1,380 nets after seven trials, clean), shift
                                       and two functional fast hold passes, antenna passes
sqm_top (sign-off)         577 s       **SIGNOFF FAIL** on ``clocks`` alone (29 checks pass, DRC,
                                       LVS, ``levels``, ``crossings`` and ``slack`` among them):
                                       clock slew 211 ps against 150 ps at the typical corner on
                                       3 of 3,512 clock pins, both modes
simulations, floorplan     332 s       passed (divider phase 158 s, scan shift 128 s, four-state
                                       41 s, floorplan 5 s)
check-crossings            131 s       **passed**: 21,436 rows met in 6 sessions
check-flat-timing          372 s       failed: func slow setup -0.132 ns (1 endpoint); shift hold
                                       -0.252 ns slow (19), -0.093 ns fast (16); func fast met
check-clock-targets        272 s       failed at the slow corner on skew within clk_meas alone;
                                       the fast corner meets every target
=========================  ==========  ============================================================

The top's sign-off fails on three clock pins of one register delay of the ECO: the registers pass
put one ``sg13g2_buf_2`` (``clock_delay_routed_27_0``) in front of three registers of one leaf
net, ``code_scale_l1[9]``, ``[11]`` and ``[14]``, which lie 390 um apart (x 2,868 to 3,260 um),
and the buffer's wire gives them a 211 ps edge at the typical corner::

    fail slew/func/typ_1p20V_25C: 211.12 ps (at most 150), code_scale_l1[9]_reg/CLK; 3 of 3512 pins over

The pass sizes its buffer by the group's register count alone. The top's setup slack at sign-off
is +0.084 ns and hold +0.030 ns: the shift path into the root registers of ``signoff_15``
(-0.006 ns) is gone with its register placed beside them.

Slow corner, the clock targets against the earlier whole runs of the rework:

==============================================  ==============  ==============  ==============
Figure                                          ``signoff_13``  ``signoff_14``  ``signoff_16``
==============================================  ==============  ==============  ==============
insertion, clk_core / clk_meas (ns)             4.992 / 4.962   4.747 / 4.788   4.787 / 4.895
skew within clk_core / clk_meas, flat (ns)      0.892 / 0.866   0.330 / 0.642   0.503 / 0.710
skew within clk_smp / hclk (ns)                 0.141 / 0.611   0.487 / 0.390   0.527 / 0.413
flat crossing skew, clk_core and clk_meas       1.060 ns        0.483 ns        0.504 ns
flat crossing skew, clk_core and clk_smp        0.790 ns        0.161 ns        0.566 ns
partition alone, crossing skew                  0.795 ns        0.497 ns        0.360 ns
crossing rows missed                            543             11              0
flat setup, func slow                           -0.189 ns       -0.056 ns       -0.132 ns
==============================================  ==============  ==============  ==============

The skew within clk_meas, 0.710 ns, runs from a history SRAM's clock pin at 4.407 ns
(``u_engine.g_history[0].u_history_ram.u_memory.u_macro/A_CLK``) to the datapath divider's
``u_engine.u_datapath.quotients_done_reg`` at 5.117 ns, both in the top's own trees; the
partitions' latest clk_meas flop or SRAM is at 4.895 ns. In the ECO the top's clk_meas registers spread from 4.076 to
4.945 ns before the registers pass, whose reference was its latest register; the pass moves only
early registers, and an SRAM clock pin is not among them. clk_core's spread, 0.503 ns, ends at the
core reset synchronizer (4.838 ns), which the tree stage now places under the clock pin.

The flat setup miss is the input port ``div_sync`` into the divider's ``sync_port`` register
(-0.132 ns), timed flat with the partitions' and the top's budgets together. The shift-mode hold
misses are the top's front-end inputs (``fe_l5_q[1]`` and others) into the capture registers, at
-0.252 ns: the top alone meets hold in shift mode at sign-off, so the misses come from the flat
session's port timing. Neither was traced further in this session.

Partition: the repair sized 987 scan registers to ``sg13g2_sdfrbpq_2`` (the top 175), and the
partition's power with the workload came to 92.5 mW (``signoff_14``: 94.6 mW). The flow's own
final timing of the top reads fast-corner hold -0.703 ns on clk_meas, in a session that loads the
slow and fast corners together, where the divided clock takes the slow corner's latency up to its
divider (see the top's ECO settings); sign-off, which times each corner alone, meets hold.

The layout pictures ``runs/signoff_16_sqm_top_routed.png`` and
``runs/signoff_16_sqm_corr_routed.png`` are written by ``make pictures-routed`` on this run's
build folder (``flow/stages/picture.tcl``), and ``runs/signoff/*.signoff_16.log`` are the sign-off
command's logs of the two levels, copied from the build folder.
