Clock tree rework, second whole run (branch clock-rework)
=========================================================

``make signoff`` of commit 4bc6595 on branch ``clock-rework`` from an empty build folder. Against
``signoff_12`` it removes the pin balance on the global route's wires, balances the partitions'
clock pins on the extracted wires in a slow-corner ECO pass that also repairs hold there
(``runs/sqm_top_pin_balance_trials.rst``, trial A), and moves a clock gate up the tree only onto a
net with room under the fanout limit. The run was started at the end of a working session; the
clock targets check was still running when this record was written.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,460 s     passed
sqm_corr (sign-off)        2,602 s     **SIGNOFF PASS**
sqm_top-gds                2,774 s     passed (ECO: 5 pin delay buffers, hold passes)
sqm_top (sign-off)         642 s       **SIGNOFF FAIL**: one hold path, func fast, -0.017 ns
simulations, floorplan     351 s       passed
check-crossings            149 s       failed: 543 of 14,182 rows
check-flat-timing          438 s       failed: func slow setup, func fast hold
check-clock-targets                    failed (figures below read from its report)
=========================  ==========  ============================================================

The top's sign-off failed on one item; electrical, which failed in ``signoff_12`` on the gate
moves, passed::

    fail hold/func/fast_1p32V_m40C: -0.01748 ns (at least 0), u_engine.g_history[0].u_history_ram.
         access_addr[7]_reg/Q to u_engine.g_history[0].u_history_ram.u_memory.u_macro/A_ADDR[7]

Slow corner, against the release build and the first rework:

==============================================  ==============  ==============  ==============
Figure                                          ``signoff_11``  ``signoff_12``  ``signoff_13``
==============================================  ==============  ==============  ==============
insertion, clk_core / clk_meas (ns)             5.040 / 5.083   5.108 / 5.341   4.992 / 4.962
skew within clk_core / clk_meas, flat (ns)      0.704 / 1.357   0.802 / 1.219   0.892 / 0.866
skew within hclk (ns)                           0.502           0.596           0.611
widest offset between a partition's two pins    0.426 ns        0.337 ns        0.199 ns
flat crossing skew, clk_core and clk_meas       0.847 ns        1.271 ns        1.060 ns
flat crossing skew, clk_core and clk_smp        0.578 ns        0.570 ns        0.790 ns
flat setup, func slow                           -0.241 ns       -0.427 ns       -0.189 ns
flat hold, func fast                            met             met             -0.043 ns
crossing rows missed                            225             1,123           543
==============================================  ==============  ==============  ==============

What it showed: the balance on the extracted wires brought a partition's two pins within
0.199 ns and insertion back under 5.1 ns, and the skew within clk_meas fell from 1.357 to
0.866 ns; the flat setup miss is down to 4 endpoints. The skew within clk_core grew, and the top's
clk_smp crossings now miss (167 rows, skew -0.721 ns at the top alone): the top's own clk_core
registers were delayed towards the partitions' flops while clk_smp's stayed where they were.
Hold misses by 0.017 ns at the fast corner into an SRAM address of the top, and by 0.043 ns on 4
flat endpoints. The main line keeps the release flow.
