Clock tree rework, third whole run (branch clock-rework)
========================================================

``make signoff`` of commit bb0609f on branch ``clock-rework`` from an empty build folder, at the
pinned thread counts, started at 01:45 on 23 December 2026. Against ``signoff_13`` it extracts each
ECO pass before the next, balances the partitions' pins with measured ``sg13g2_buf_8`` cells on
their own nets, delays the top's early registers on the extracted wires in front of the highest
buffer or gate whose registers are all early, moves the NCO load's 32 clock gates to the leaves
of their branches (749 copies), gives the partition's clock pins an input transition instead of a
driving cell and its crossings 0.35 ns of the top's share for setup (was 0.30), and allows eight
trial routes in the ECO (``runs/sqm_clock_rework_3_trials.rst``). The parent ``make`` was stopped
while the clock targets check ran its fast session, which finished on its own; the run's closing
count line is therefore missing.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,513 s     passed; the partition's ECO found setup +0.011 ns and hold
                                       +0.057 ns and changed nothing
sqm_corr-abstract          70 s        passed
sqm_corr (sign-off)        2,151 s     **SIGNOFF FAIL** on ``sdc`` alone (28 checks pass): the
                                       clock pins have no driving cell, which sign-off asks of
                                       every input
sqm_top-gds                3,558 s     passed (ECO: 8 pin buffers, 104 register delay buffers,
                                       hold repaired in three passes, two
                                       antenna passes)
sqm_top (sign-off)         792 s       **SIGNOFF FAIL**: crossings, slack, levels
simulations, floorplan     426 s       passed (divider phase 199 s, scan shift 159 s, four-state
                                       59 s, floorplan 9 s)
check-crossings            150 s       failed: 11 of 21,352 rows, 3 of 6 sessions
check-flat-timing          519 s       failed: func slow setup, func fast hold
check-clock-targets                    slow corner read from its report (below)
=========================  ==========  ============================================================

The top's sign-off failed on three checks, every other one passing (DRC, LVS, electrical,
antennas, power, gate-level bench, mutants):

- ``crossings``: the scan chain left the hclk domain on the acknowledge synchronizer's first
  stage, so the lockup latch into the next domain took that stage's output as well. The stitch
  kept chain ends and the root domain off first stages but not the other domain boundaries.
- ``slack``: setup -0.010 ns at the slow corner on the root clock's path from the core reset
  synchronizer into the divider's ``sync_previous`` (no routed stage repairs setup at the top),
  and hold -0.0057 ns at the fast corner into a history SRAM's data input. The pass that repaired
  fast hold read +0.030 ns; its new buffers and the nets routed again had no extracted wires in
  that session, and the final extraction gives sign-off's figure (-0.0057 ns with either SPEF).
- ``levels``: the partition's run failed.

Slow corner, against the two earlier versions of the rework:

==============================================  ==============  ==============  ==============
Figure                                          ``signoff_12``  ``signoff_13``  ``signoff_14``
==============================================  ==============  ==============  ==============
insertion, clk_core / clk_meas (ns)             5.108 / 5.341   4.992 / 4.962   4.747 / 4.788
skew within clk_core / clk_meas, flat (ns)      0.802 / 1.219   0.892 / 0.866   0.330 / 0.642
skew within clk_smp / hclk (ns)                 n/a / 0.596     0.141 / 0.611   0.487 / 0.390
widest offset between a partition's two pins    0.337 ns        0.199 ns        0.075 ns
flat crossing skew, clk_core and clk_meas       1.271 ns        1.060 ns        0.483 ns
flat crossing skew, clk_core and clk_smp        0.570 ns        0.790 ns        0.161 ns
partition alone, crossing skew                  n/a             0.795 ns        0.497 ns
flat setup, func slow                           -0.427 ns       -0.189 ns       -0.056 ns
flat hold, func fast                            met             -0.043 ns       -0.019 ns
crossing rows missed                            1,123           543             11
==============================================  ==============  ==============  ==============

What it showed:

- Every clock target but one is met at the slow corner: insertion 4.747 and 4.788 ns, skew
  within clk_core 0.330 ns, clk_smp 0.487 ns and hclk 0.390 ns, and both flat crossing skews.
  clk_meas spreads 0.642 ns over the top's own registers alone, from ``read_data[11]`` at 4.382 ns
  to the result port's registers at 5.024 ns, 0.23 ns after the partitions' latest flop: the ECO
  took the partitions' flop as the reference and never looked at the top's own late registers.
  At the fast corner every clock target is met: skew within clk_core 0.204 ns, clk_meas
  0.288 ns, clk_smp 0.281 ns and hclk 0.177 ns, insertion 2.100 and 2.049 ns.
- The partition's crossings all meet the skew limit now (0.497 ns at the slow corner): the NCO
  load's gate copies at the leaves took those 32 rows from 0.61 to 0.79 ns.
- The crossing report misses 11 rows: the top's four ``scan_out`` ports in functional mode at
  both corners (skew up to 1.812 ns; the ports carry the chains in shift mode only), and flat
  setup into ``lti_rdata`` of two partitions at the slow corner (-0.024 ns on 3 endpoints, clk_core
  to clk_meas), where each partition alone met by +0.013 ns with its share of 0.35 ns.
- Flat timing misses the root clock path above (-0.056 ns flat) and those 3 endpoints at the slow
  corner, and the history SRAM's data input at the fast corner (-0.019 ns).
- The partition draws 94.6 mW with the workload's activity (80.6 mW in ``signoff_10``): the
  NCO load's branch buffers now run ungated above the 749 gate copies.

Fixes made for the next run (commits ed13044, 88a9ada, 2e9829e and 8a66b9a): the partition's
clock pins take the trunk's ``sg13g2_buf_16`` as driving cell; the scan stitch ends no domain on
a synchronizer's first stage where a latch follows (tried on this run's placement: the hclk
domain then ends on ``u_ahb_slave.ready_seen_reg``); the top's registers pass sizes for setup
where the routed top misses it and takes as reference the clock's latest sink over both levels;
the top repairs functional fast hold last, in two passes, each on the extraction of the pass
before; and the top's functional constraints time the four ``scan_out`` ports at the end of the
partitions' clk_meas chains on clk_meas. With the constraints of commit 8a66b9a, the crossing
report on this run's sign-off views misses no ``scan_out`` row, and the partition alone then
misses setup into ``lti_rdata[0]`` by 0.028 ns, the driving cell on clk_core being faster.
