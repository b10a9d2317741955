Top placement with the engine ALU mapped against a delay target
===============================================================

After ``sqm_top_place_4`` the worst clk_meas paths ran through the engine ALU's wrap step. Run
``sqm_top_place_5`` kept ``sqm_engine_alu`` apart through coarse synthesis and mapped it first, as
the phase adder is, with a delay target of 11 ns, on the RTL of commit 841ee21. The partition was
unchanged (clk_core -0.857 ns, clk_meas +0.274 ns).

=============  ====================  ====================
Clock          sqm_top_place_4       sqm_top_place_5
=============  ====================  ====================
cells          not recorded          14,721
clk_core WNS   -1.816 ns (57)        -1.907 ns (57)
clk_meas WNS   -3.017 ns (56)        -5.295 ns (98)
clk_meas TNS   -64.9 ns              -169.8 ns
clk_smp WNS    -0.444 ns (1)         -1.130 ns (1)
=============  ====================  ====================

Keeping the ALU apart made clk_meas worse, not better::

    clk_meas  -5.295  14  u_engine.u_datapath.error_sum  from u_engine.history_addr[2]_reg/Q
    clk_meas  -3.791  14  u_engine.u_datapath.smoothed   from u_engine.history_addr[2]_reg/Q

The worst paths now start at the history SRAMs' address register and run through an SRAM's read
into the datapath in one clk_meas cycle, with the ALU's boundary in between, which synthesis could
no longer optimize across. The change was put back, so the flow is that of ``sqm_top_place_4``. The
engine's history read wants a register for each SRAM's read data beside the SRAM before its data
meets the datapath, which is an RTL change not made here.
