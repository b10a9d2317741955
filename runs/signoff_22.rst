Top clock stage, first whole run
================================

``signoff_22`` is ``make signoff`` of commit 2e7b2ee, the first with the top's clock stage
(``flow/stages/eco_clock.tcl``, ``make sqm_top-clock``) between the ECO and the fix stage, and
with the workload case that catches the top's mutant #111. It ran in the build folder of
``signoff_20`` and ``signoff_21``, where every stage whose inputs were unchanged in content was
up to date: the partition's whole build and the top's stages up to the ECO. The clock stage,
the fix stage, the top's final stage and its GDS ran again, the sign-off command ran on both
levels, and every own check ran. It took 4,678 s and ended with 10 steps passed and 2 failed.

=============================  ==========  ====================================================
Step                           Wall time   Result
=============================  ==========  ====================================================
``sqm_top-gds``                245 s       clock stage 243 s at 10 threads, its database equal
                                           to a trial's at 8; fix, final and GDS as before the
                                           run (same inputs)
``sqm_corr`` sign-off          2,809 s     **SIGNOFF PASS**, 29 checks: setup +0.072 ns, hold
                                           +0.047 ns, 88.6 mW, mutants 29 of 30 and 18 of 20
``sqm_top`` sign-off           869 s       **SIGNOFF FAIL**, 29 passed, electrical failed
simulations and floorplan      442 s       passed: divider phase, scan shift, four-state
                                           reset, floorplan
check-crossings                144 s       passed: 21,506 rows
check-flat-timing              487 s       passed: func slow setup +0.153 ns, func fast hold
                                           +0.030 ns, shift hold +0.154 ns slow and +0.033 ns
                                           fast
check-clock-targets            (in total)  failed on clk_core alone: 4.256 ns slow, 1.919 ns
                                           fast; clk_meas 0.583 ns, met
=============================  ==========  ====================================================

The failure
-----------

The top's fanout check failed at every corner and mode on one net::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_7_0_u_engine.u_datapath.u_divider.gated_clk/X 11 (at most 8)

The clock stage judged each move against the nets as they stood before any move, so it put
several sink buffers of the divider's gated tree onto one net, which then drove 11 loads.
Commit d8201ca counts the loads that the chosen moves add to each net and moves a node one level
up only (``signoff_23``).

The clock stage
---------------

On the extracted ECO database the stage read the partitions' earliest clk_meas flop at
4.378 ns from the partition's timing view (4.401 ns in flat timing) and the top's own
clk_meas registers from 4.604 to 5.029 ns. It moved 13 nodes for 30 registers past its limit of
4.928 ns (skew limit 0.6 ns, less 0.05 ns), and routed their 9 changed nets alone in 76 s. The
fix stage then found 11 hold endpoints under its 0.03 ns margin at the fast corner, the worst
at -0.057 ns on a history SRAM's data input, and put a delay cell in front of each.

=====================================  ===========  ===========
Top, slow corner unless noted          signoff_21   signoff_22
=====================================  ===========  ===========
latest clk_meas register of the top    5.032        4.984
skew within clk_meas                   0.630        0.583
skew within clk_core                   4.256        4.256
sign-off setup, func slow              +0.334       +0.334
sign-off hold, func fast               +0.030       +0.030
flat func slow setup                   +0.153       +0.153
flat func fast hold                    +0.030       +0.030
top mutants, all / control             28/30 19/20  28/30 20/20
=====================================  ===========  ===========

The top's mutants check caught #111 with the new workload case, and its survivors are #20 and
#21, which the test plan reasons. Power came to 367.5 mW.
