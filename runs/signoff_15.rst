Clock tree rework, fourth whole run (branch clock-rework)
=========================================================

``make signoff`` of commit e744369 on branch ``clock-rework`` from an empty build folder, started
at 04:13 on 23 December 2026. Against ``signoff_14`` it keeps the specification's
``sg13g2_buf_4`` as driving cell on the partition's clock pins and builds, balances and trims the
partition's trees with the pins driven by ``sg13g2_buf_16`` instead; it ends no scan domain on a
synchronizer's first stage where a lockup latch follows; the top's registers pass sizes for setup
and takes each clock's latest sink over both levels as reference; the top repairs functional fast
hold last, twice; and the top's functional constraints time the four ``scan_out`` ports at the
end of the partitions' clk_meas chains on clk_meas. Two earlier starts, of commits ed13044 and
8a66b9a, were stopped in the partition's build: CI showed that sign-off's ``sdc`` check holds the
clock pins to the specification's ``sg13g2_buf_4``, against the ``sg13g2_buf_16`` of ed13044
(``make ci`` on commit e744369 then passed 11 of 11 in 550 s).

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               3,243 s     passed; final stage setup -0.263 ns on 6 endpoints
sqm_corr-abstract          87 s        passed
sqm_corr (sign-off)        2,466 s     **SIGNOFF FAIL** on ``slack`` alone (28 checks pass):
                                       setup -0.056 ns at the slow corner, 2 endpoints
sqm_top-gds                6,978 s     **failed** in the ECO: the route of the first functional
                                       fast hold pass (132 nets) left one Metal2 spacing
                                       violation (``net426`` against ``net11225``) after its
                                       trials, and the stage stops on a router violation
sqm_top (sign-off)         356 s       **SIGNOFF FAIL**: no final database to sign off
=========================  ==========  ============================================================

The run was stopped there; the simulations and the own checks had no top layout to read.

The partition's failing path runs inside clk_core, from a correlator's ``high_select[3]`` to
``bank_i[46]``::

    fail setup/func/slow_1p08V_125C: -0.055983 ns (at least 0),
         g_channel[0].u_channel.u_correlator.high_select[3]_reg/Q to
         g_channel[0].u_channel.bank_i[46]_reg/D; 2 of 17766 endpoints miss

In the flow's final report the launch register, a ``sg13g2_sdfrbpq_1``, drives 0.223 pF over five
loads with a 1.40 ns edge and takes 1.29 ns, and the capture clock arrives 0.22 ns before the
launch clock. The path missed by 0.435 ns after the global route's repair (the worst clk_core path of
``signoff_14`` there missed by 0.127 ns), the ECO's sizing read -0.058 ns on the extracted wires, and the routed
ECO left -0.263 ns in the flow's own final timing. The placement of this run differs from that of
``signoff_14`` from the floorplan on, since the partition's constraints changed, and the repair
did not buffer that register's net.

The partition's trees, balanced with the pins driven by ``sg13g2_buf_16``, show their means
0.140 ns apart in the constraints' own view (clk_core 1.970 ns, clk_meas 1.830 ns after the tree
stage, slow corner), about the 0.10 ns that the ``sg13g2_buf_4`` puts into the clk_core pin.

In the top's ECO the eight pins were read 2.629 to 2.943 ns on the routed extraction, the clk_core
pins 0.26 ns after the clk_meas ones, and the pins pass put 12 buffers on the clk_meas pins. The
registers pass read the top's own clk_meas registers from 4.091 to 5.380 ns, so with the latest
sink as reference it delayed everything below 4.98 ns (111 buffers): one late register of the top
sets the reference for the whole clock. A reference that a single register can move needs a
quantile or a move of that register's gate up the tree instead. The shift pass and the first fast
pass repaired hold to +0.031 and +0.032 ns on their sessions' wires before the fast pass's route
failed. The held route of the ECO still fails now and then on the last violation: in
``signoff_14`` it converged in every pass, here not in the fourth.
