Top ECO against the mean over both levels, trial on the layouts of signoff_16
=============================================================================

Trial of commits a2e7ffd and d34565a on branch ``clock-rework`` on 23 December 2026, before their
whole run (``signoff_18``): the top's ECO stage of the branch run from the routed top of
``signoff_16`` (``5_2_route.odb`` and its extraction, commit 1397ff5, the same database as
``signoff_17``'s up to the ECO) with the partition's abstract written again by the new abstract
stage from ``signoff_16``'s partition, at 4 threads in a scratch build folder, then the final stage
and the own flat timing and clock targets scripts. The top's parasitics in those scripts are the
flow's extraction of the final database, scaled as sign-off scales its corners (1.12 slow, 0.88
fast), not sign-off's own; the partition's are those of ``signoff_16``'s sign-off run. Sign-off
itself was not run on this layout.

The first start of the ECO stopped for good in the shift pass at the slow corner: the search
for hold delay cells on input ports' paths (``find_timing_paths -from [all_inputs]``) had not
returned after more than three minutes on one cell. Commit d34565a walks back from the cell
through buffers, inverters and delay cells to a port instead, and the passes from the shift pass
on were run again from the database that the pass before it had written.

==========================================  ==================  ==================================
Figure, slow corner unless named            ``signoff_16``      trial (flow parasitics)
==========================================  ==================  ==================================
offset of the mean over both levels, func   (not applied)       clk_core +0.143 ns, clk_meas
                                                                +0.048 ns before the first
                                                                registers pass; +0.103 and
                                                                -0.032 ns before the second
offset, shift, slow / typical / fast        (not applied)       -0.327 / -0.204 / -0.130 ns
registers pass delay buffers                258                 255, then 92 in the second pass
chains cut to the room at 0.13 ns a step    (none)              6 in the first pass
new port-path delay cells made smaller      (none)              21 of 21 (shift slow), 7 of 7
                                                                (shift typical), 9 of 9 (shift
                                                                fast), 1 of 1 (func fast)
clock pin slew, typical corner              211 ps (3 pins      121 ps, 0 over 150 ps
                                            over 150)
skew within clk_meas                        0.710 ns            0.448 ns (4.543 to 4.991 ns)
skew within clk_core / clk_smp / hclk       0.503 / 0.527 /     0.499 / 0.435 / 0.399 ns
                                            0.413 ns
insertion, clk_core / clk_meas              4.787 / 4.895 ns    4.788 / 4.892 ns
flat crossing skew, clk_meas / clk_smp      0.504 / 0.566 ns    0.500 / 0.478 ns
flat timing, func slow setup                -0.132 ns           +0.044 ns (clk_core)
flat timing, shift hold slow / fast         -0.252 / -0.093 ns  +0.041 / +0.032 ns
flat timing, func fast hold                 met                 +0.030 ns (clk_meas)
==========================================  ==================  ==================================

Every own flat timing session and the slow corner's clock targets pass on the trial's layout.
The ECO's route of the second registers pass's 174 changed nets took eight trials and a release
of 602 held nets, the longest step of the stage. The record of the whole run is
``runs/signoff_18.rst`` once it exists.
