Release 2.2 top: the fix stage, sign-off and own checks
=======================================================

``signoff_21`` rebuilds the top of ``signoff_20`` with the fix stage of commit 1317ee9
(``flow/stages/eco_fix.tcl``, ``make sqm_top-fix``) and runs the top's sign-off and every own
check again. It ran from main at commit 1317ee9 on ``signoff_20``'s build folder as the make
targets and the sign-off command below, one after the other (2,592 s in all), not as one
``make signoff``:

=============================================  ==========  =============================================
Step                                           Wall time   Result
=============================================  ==========  =============================================
``make sqm_corr-gds sqm_corr-abstract``        226 s       the final stage and the abstract ran again,
                                                           since ``final.tcl`` changed; the final
                                                           database, DEF, GDS, netlist, LEF, Liberty
                                                           and sink files came out byte for byte equal
                                                           to ``signoff_20``'s (SHA-256)
``make sqm_top-gds``                           277 s       every stage up to the ECO up to date; fix
                                                           stage 207 s, final 59 s, GDS 9 s
``signoff run signoff/sqm_top.toml`` (-j 8)    925 s       **SIGNOFF PASS**, 30 checks: setup +0.334 ns,
                                                           hold +0.030 ns, 367.4 mW
simulations and floorplan, beside it           446 s       passed: divider phase, scan shift,
                                                           four-state reset, floorplan
check-crossings                                162 s       **passed**: 21,506 rows met in 6 sessions
check-flat-timing                              529 s       **passed**: func slow setup +0.153 ns, func
                                                           fast hold +0.030 ns, shift hold +0.107 ns
                                                           slow and +0.033 ns fast
check-clock-targets                            403 s       **failed**: skew within clk_core 4.256 ns
                                                           slow, 1.919 ns fast; within clk_meas
                                                           0.630 ns slow
=============================================  ==========  =============================================

The partition's sign-off of ``signoff_20`` (SIGNOFF PASS, 29 checks) stands for this build,
because every file that it judged was rebuilt the same.

The fix
-------

The fix stage extracted the ECO's database, timed it at the fast corner alone and found the one
endpoint that sign-off had failed in ``signoff_20``::

    ECO fix: worst hold slack -0.016 ns at fast
    ECO fix: 1 endpoints under 0.03 ns of hold
    ECO fix: fix_hold_0 before u_engine.g_history[3].u_history_ram.u_memory.u_macro/A_DIN[15], hold -0.016 ns
    ECO: 2 changed nets get new global routes
    ECO route: 2 nets in 56.8 s, 0 router violations

Its line "worst hold slack -0.016 ns with the new nets estimated" is printed before the new nets
have wires and does not show the delay cell. Sign-off then read hold at the fast corner as
+0.030 ns, the stage's margin.

==========================================  ===========  ===========
Top, sign-off and own checks                signoff_20   signoff_21
==========================================  ===========  ===========
hold, func fast (sign-off)                  -0.016       +0.030
hold, shift fast (sign-off)                 +0.033       +0.033
setup, func slow (sign-off)                 +0.334       +0.334
flat func fast hold                         -0.016       +0.030
flat func slow setup                        +0.153       +0.153
skew within clk_core / clk_meas, slow       4.256/0.630  4.256/0.630
==========================================  ===========  ===========

The clock trees are unchanged by the fix, so the clock-target misses of ``signoff_20`` stand
(``signoff/pending``). The top's mutation run caught 28 of 30 mutants (93.3%) and 19 of 20 in
control logic (95.0%). Survivors 20 and 21 are reasoned in the test plan. Survivor 111
(``sqm_corr_prefix_level``, ``propagate_in[16]`` stuck at 1 in the fraction adder of channel 2 of
``u_corr1``) is new and has neither a reasoned entry nor a test that catches it.
