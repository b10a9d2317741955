Clock tree rework, first whole run (failed at the top)
======================================================

``make signoff`` of commit f89593f from an empty build folder, 5,881 s on 15 cores. The commit
changed the clock trees of both levels, from the causes read on ``signoff_11``:

- partition: the slow-edge buffer of each SRAM clock pin placed at the pin, not at the macro's
  origin; sinks of both trees more than 0.15 ns before the 90th percentile of their arrivals
  delayed by ``sg13g2_buf_4`` stages after the tree (50 buffers); the crossings between its two
  clock pins given the top's on-chip variation share (setup uncertainty 0.30 ns and hold
  0.20 ns over each clock's own, review row K3);
- top: clock gates whose registers reach more than 0.45 ns past the partitions' flops moved up
  their tap's tree, and registers under the taps more than 0.10 ns early delayed (94 buffers).

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,420 s     passed
sqm_corr (sign-off)        1,894 s     **SIGNOFF PASS**; setup +0.137 ns, hold +0.003 ns, 80.2 mW
sqm_top-gds                1,974 s     passed
sqm_top (sign-off)         588 s       **SIGNOFF FAIL**: electrical (fanout) and slack (hold)
simulations, floorplan     352 s       passed
check-crossings            125 s       failed: 1,123 of 14,182 rows
check-flat-timing          398 s       failed: func slow setup -0.427 ns, hold -0.063 ns
check-clock-targets        304 s       failed: insertion and skew
=========================  ==========  ============================================================

The top's sign-off failed on two items::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_2_2__f_clk_meas_tap_u_corr2_out/X 12
         (at most 8), clkbuf_2_3_0_clk_meas_tap_u_corr1_out/X 10 (at most 8)
    fail hold/func/slow_1p08V_125C: -0.034291 ns (at least 0), scan_lockup_0/Q to
         u_align.rate_active[2]_reg/SCD; 1 of 7678 endpoints miss

Trees at the slow corner, against ``signoff_11``:

==============================================  ==============  ==============
Figure                                          ``signoff_11``  ``signoff_12``
==============================================  ==============  ==============
partition tree, clk_core, skew (flow, final)    0.383 ns        0.401 ns
partition tree, clk_meas, skew (flow, final)    0.441 ns        0.280 ns
partition crossing skew, partition alone        0.736 ns        0.790 ns
top's own registers under the taps (1)          4.28-5.79 ns    4.63-5.18 ns
partition pins, clk_core (extracted)            2.77-3.09 ns    2.84-3.02 ns
partition pins, clk_meas (extracted)            2.66-2.93 ns    2.74-3.17 ns
widest offset between a partition's two pins    0.426 ns        0.337 ns
insertion, clk_core / clk_meas                  5.040 / 5.083   5.108 / 5.341
skew within clk_core / clk_meas, flat           0.704 / 1.357   0.802 / 1.219
flat crossing skew, clk_core and clk_meas       0.847 ns        1.271 ns
flat setup, func slow                           -0.241 ns       -0.427 ns
==============================================  ==============  ==============

(1) Tree stage, placement wires: ``signoff_11`` after the slow-edge buffers, ``signoff_12``
after the trim and before them.

What it showed:

- The partition's clk_meas tree tightened (0.441 to 0.280 ns), and the flat clk_core to clk_meas
  crossing, the dump toggle into the integration registers, met setup (+0.055 ns). Its clk_core
  tree did not: the sinks that routing makes late are not trimmed, and the partition's own
  crossing skew is still set by the NCO load's ``stage_slot`` registers (clk_meas, late) into the
  clk_core clock gates, whose clock pins lead their registers.
- The top's pins were balanced on the global route, as before, and again came out far apart once
  extracted, this time with the clk_meas pins of ``u_corr0`` and ``u_corr1`` 0.16 and 0.34 ns
  late. That moved the insertion delay past 5.1 ns and set the flat misses.
- The gate moves added loads to full tree nets, and the root lockup latch's scan path into a
  delayed register missed hold at the slow corner, which no ECO pass repaired.

The main line went back to the release flow (commit 91e3ddf). The rework continues on branch
``clock-rework`` (commit c21b15a): pins balanced on the extracted wires in the top's ECO, gate
moves held to the fanout limit, and a slow-corner hold pass. Its pin balance is recorded in
``runs/sqm_top_pin_balance_trials.rst``.
