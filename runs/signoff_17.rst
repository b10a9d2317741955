Clock tree rework, sixth whole run (branch clock-rework)
========================================================

``make signoff`` of commit 18c8674 on branch ``clock-rework`` from an empty build folder, at the
pinned thread counts, started at 12:46 on 23 December 2026 and ended after 12,473 s. Against
``signoff_16`` it splits the top ECO's register groups on one net into clusters within 60 um, so
that one delay buffer no longer drives registers 390 um apart. From 14:43 a second whole run
(``signoff_18``) shared the machine, so the wall times of the top's build and of the checks after
it are longer than ``signoff_16``'s for that reason.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               2,854 s     passed; final stage setup +0.082 ns (clk_core), hold
                                       +0.020 ns (clk_meas, fast)
sqm_corr-abstract          64 s        passed
sqm_corr (sign-off)        2,089 s     **SIGNOFF PASS**, 29 checks: setup +0.138 ns, hold
                                       +0.062 ns, power 92.5 mW, die area 1,902,000 um2
sqm_top-gds                7,729 s     passed; ECO: 6 pin buffers, 263 register delay buffers
                                       (routed clean after seven trials), 8 + 12 + 77 hold
                                       buffers in the registers, shift and fast passes, antenna
                                       passes
sqm_top (sign-off)         802 s       **SIGNOFF PASS**, 30 checks: setup +0.087 ns, hold
                                       +0.037 ns, power 382.5 mW, die area 11,581,500 um2; DRC,
                                       LVS, ``levels``, ``clocks`` (clock slew), ``crossings``
                                       among them
simulations, floorplan     498 s       passed (divider phase 258 s, scan shift 173 s, four-state
                                       60 s, floorplan 7 s)
check-crossings            158 s       **passed** in all 6 sessions
check-flat-timing          508 s       failed: func slow setup -0.132 ns (1 endpoint, ``div_sync``
                                       into ``u_clock_reset.u_divider.sync_port_reg``); shift hold
                                       -0.252 ns slow (19 endpoints), -0.093 ns fast (16); func
                                       fast met
check-clock-targets        358 s       failed at the slow corner on skew within clk_meas alone
                                       (0.706 ns); the fast corner meets every target
=========================  ==========  ============================================================

This is the first whole run of the rework in which both levels sign off: **SIGNOFF PASS at
``sqm_corr`` and ``sqm_top``** in both modes, with the die area goals met, and the crossing report
passes. The top's clock slew, which failed ``signoff_16`` at 211 ps, passes.

Slow corner, clock targets (``make check-clock-targets``): insertion 4.787 ns (clk_core) and
4.895 ns (clk_meas) to the partitions' flops and SRAMs; skew within clk_core 0.499 ns, clk_smp
0.539 ns, hclk 0.412 ns, flat crossing skews 0.504 ns (clk_core and clk_meas) and 0.569 ns
(clk_core and clk_smp), all met; skew within clk_meas 0.706 ns, from a history SRAM's clock pin of
the top (``u_engine.g_history[0].u_history_ram.u_memory.u_macro/A_CLK``, 4.407 ns) to
``u_engine.u_datapath.quotients_done_reg`` (5.113 ns), as in ``signoff_16``.

The two misses of the own checks are those of ``signoff_16`` and were traced in this session on
that run's layout:

- ``quotients_done_reg`` at 5.113 ns: the registers pass put five ``sg13g2_buf_1`` in front of the
  divider's gated branch for a room of 0.446 ns, at a step of 0.092 ns measured without wires on
  the new nets; once extracted the chain took 0.59 ns. The SRAM clock pin at 4.407 ns sat in a
  group of 23 registers whose mean was 0.2 ns later, and a group is delayed by its mean.
- Flat timing counts the port budgets from the mean clock arrival over the partitions' flops and
  the top's registers, while the top's sign-off, with the partitions as macros, counts them from
  the top's own registers, whose mean the 11 root registers at 0.5 ns pull early: +0.143 ns for
  clk_core in functional mode and -0.327 ns for scan_clk in shift mode at the slow corner. The
  ``div_sync`` path then carried one ``sg13g2_dlygate4sd3_1`` (0.946 ns at the slow corner), which
  the functional fast hold pass had put in for a miss of 0.036 ns at the fast corner, after the
  registers pass had delayed ``sync_port_reg``'s clock.

Commits a2e7ffd and d34565a on the branch answer both (``signoff_18``).

``runs/signoff/*.signoff_17.log`` are the sign-off command's logs of the two levels, copied from
the build folder.
