Top placement with the phase adder mapped against a delay target
================================================================

In ``sqm_top_place_3`` the aligner's recurrence missed clk_core by 10.0 ns, because ABC had mapped
its 32-bit phase adder as a ripple carry. Commit 841ee21 makes the adder a module of its own
(``sqm_phase_adder``), kept apart through coarse synthesis and mapped first, against a delay target
of 45% of the clk_core period, by the same ABC script that run ``sqm_corr_place_3`` had tried on
the whole partition. Everything else is mapped as before. Run ``sqm_top_place_4`` places the top
of commit 841ee21 with the flow of ``sqm_top_place_3``.

=============  ====================  ====================
Clock          sqm_top_place_3       sqm_top_place_4
=============  ====================  ====================
clk_core WNS   -10.040 ns (63)       -1.816 ns (57)
clk_core TNS   -388.7 ns             -77.2 ns
clk_meas WNS   -2.428 ns (43)        -3.017 ns (56)
clk_meas TNS   -20.3 ns              -64.9 ns
clk_smp WNS    -1.224 ns (1)         -0.444 ns (1)
hclk WNS       +4.953 ns             +5.728 ns
=============  ====================  ====================

The recurrence gained 8.2 ns and is now the same phase adder, wrap and hold decision in about 7
ns of placed logic, still 1.8 ns over. The scan_in pins and the reset pins of the outer
partitions follow it::

    clk_meas  -3.017  13  u_engine.u_datapath.carrier_sum   from code_period[16]_reg/Q
    clk_meas  -2.621  11  u_engine.u_datapath.history       from code_period[16]_reg/Q
    clk_core  -1.816  32  u_align.phase                     from u_align.phase[1]_reg/Q
    clk_core  -1.653   4  u_corr3/scan_in                   from scan_in[15]
    clk_core  -0.950   1  u_corr3/rst_core_n                from u_clock_reset.u_core_reset.second_stage_reg/Q

The worst clk_meas paths now start at the CODE_PERIOD register and run through the engine ALU's
wrap step, a compare and an add chained in one cycle, about 50 gates and their repair buffers
deep; in ``sqm_top_place_3`` the worst began at the history SRAMs' select, which moved within the
same 0.6 ns. The placer and the repair move these paths from run to run by a few tenths of a
nanosecond. The ALU's adders are mapped like the phase adder's were before this change.
