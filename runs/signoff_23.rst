Release 2.3: make signoff with the top's clock stage
====================================================

``signoff_23`` is ``make signoff PARTITION_SIGNOFF_JOBS=8`` of commit d8201ca in the build
folder of ``signoff_22``. The stages whose inputs were unchanged in content were up to date: the
partition's whole build (made from commit e34caaa in ``signoff_20``, same inputs) and the top's
stages up to its ECO (``signoff_20``). The top's clock, fix, final and GDS stages ran again,
the sign-off command ran on both levels, and every own check ran. It took 4,527 s and ended with
11 steps passed and 1 failed. No ``make signoff`` of this commit from an empty build folder has
been run.

=============================  ==========  ====================================================
Step                           Wall time   Result
=============================  ==========  ====================================================
``sqm_corr-gds``, abstract     2 s         up to date
``sqm_top-gds``                848 s       clock stage 353 s, fix stage 413 s, final 70 s,
                                           GDS 9 s, at 10 threads beside the partition's
                                           sign-off
``sqm_corr`` sign-off          2,756 s     **SIGNOFF PASS**, 29 checks: setup +0.072 ns, hold
                                           +0.047 ns, 88.6 mW, mutants 29 of 30 and 18 of 20
``sqm_top`` sign-off           834 s       **SIGNOFF PASS**, 30 checks: setup +0.334 ns, hold
                                           +0.030 ns, 367.5 mW, mutants 28 of 30 and 20 of 20
simulations and floorplan      412 s       passed: divider phase, scan shift, four-state
                                           reset, floorplan
check-crossings                148 s       **passed**: 21,506 rows in 6 sessions
check-flat-timing              442 s       **passed**: func slow setup +0.153 ns, func fast
                                           hold +0.030 ns, shift hold +0.154 ns slow and
                                           +0.033 ns fast
check-clock-targets            333 s       **failed** on clk_core alone: 4.256 ns slow,
                                           1.919 ns fast; clk_meas 0.583 ns slow, met
=============================  ==========  ====================================================

The clock stage
---------------

The stage reads the extracted ECO database at the slow corner, takes the partitions' earliest
flop of each clock from the pins' arrivals and the partition's timing view, and sets a limit of
that flop plus the 0.6 ns skew target, less 0.05 ns. For each of the top's registers past it,
it takes out a delay buffer of the flow above the register (a tree trim or a register-pass
delay of the ECO) or moves a node one level up the tree onto a net of a strong buffer. A move
must keep every register below the node at or after the partitions' earliest flop, leave
0.10 ns of setup on the paths into them, and keep each net within the fanout limit of 8::

    Clock ECO: clk_meas partition flops from 4.378 ns, top registers from 4.604 to 5.029 ns, limit 4.928 ns
    Clock ECO: 30 registers past the limit
    Clock ECO: u_engine.u_datapath.symmetry[1]_reg/CLK at 5.029 ns, advance clock_sink_buffer_5915701 for 0.270 ns with 1 registers
    Clock ECO: u_engine.u_datapath.quotients_done_reg/CLK at 4.951 ns, remove clock_delay_routed_1_23_217919 for 0.128 ns with 1632 registers
    Clock ECO: 11 nodes moved
    ECO route: 10 nets in 93.3 s, 0 router violations

The savings that the stage reads are estimates. Moved onto a longer wire, the divider's four sink
buffers gained 0.005 to 0.06 ns of the 0.24 to 0.27 ns read, and their registers end latest at
4.985 ns. One removed delay buffer of the ECO's first register pass moved the 1,632 registers
behind the clk_meas tap of ``u_corr2`` 0.13 ns earlier. The fix stage then found 11 endpoints
under its hold margin at the fast corner, against one in ``signoff_21``, and put a delay cell
in front of each::

    ECO fix: worst hold slack -0.057 ns at fast
    ECO fix: 11 endpoints under 0.03 ns of hold

The final stage's own report, with the slow and fast corners in one session, lists fast clk_meas
hold at -0.639 ns on 44 endpoints. That session gives the divided clock the slow corner's
latency up to its divider at the fast corner too. Sign-off and flat timing, one corner to a
session, read +0.030 ns.

=====================================  ===========  ===========
Top, slow corner unless noted          signoff_21   signoff_23
=====================================  ===========  ===========
skew within clk_meas                   0.630        0.583
latest clk_meas register of the top    5.032        4.985
clk_meas insertion, partition flops    4.862        4.803
and SRAMs
skew within clk_core                   4.256        4.256
flat crossing skew, clk_meas           0.489        0.489
sign-off setup, func slow              +0.334       +0.334
sign-off hold, func fast               +0.030       +0.030
flat func slow setup                   +0.153       +0.153
flat shift slow hold                   +0.107       +0.154
top mutants, all / control             28/30 19/20  28/30 20/20
=====================================  ===========  ===========

The skew within clk_core still misses the target, as ``signoff/pending`` states, and so the
clock-targets step fails. The top's mutants check caught #111 with the workload case of commit
43fd662, and its survivors are #20 and #21, which the test plan reasons. The partition's
survivors are #5, #96 and #105, as in ``signoff_20``.
