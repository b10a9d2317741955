Top placement after the crossing fixes
======================================

Run ``sqm_top_place_3`` is the top's placement made by ``make ci`` in a fresh clone of commit
74fa7de, with an empty build folder, so it starts from the committed files alone. Its RTL has two
changes since ``sqm_top_place_2``: the epoch mark crosses into clk_meas as a toggle that flips in
the capture register's clk_smp (commit b47c873), and the register file reads ALIGN_PHASE and
ALIGN_OFFSET from clk_meas copies (commit f769211). The flow and the partition are those of
``sqm_corr_place_2``, whose placement the same CI run repeated to the picosecond (clk_core
-0.857 ns, clk_meas +0.274 ns).

=============  ====================  ====================
Clock          sqm_top_place_2       sqm_top_place_3
=============  ====================  ====================
clk_core WNS   -9.419 ns (63)        -10.040 ns (63)
clk_meas WNS   -2.447 ns (32)        -2.428 ns (43)
clk_meas TNS   -29.7 ns              -20.3 ns
clk_smp WNS    -0.480 ns (1)         -1.224 ns (1)
hclk WNS       +5.248 ns             +4.953 ns
=============  ====================  ====================

Both crossings that the RTL changed left the failing list: no path from the aligner's epoch
register or latched phase into clk_meas fails. What is left (``reports/3_place.failing.txt``)::

    clk_core  -10.040  32  u_align.phase                     from u_align.rate_step[1]_reg/Q
    clk_meas   -2.428   3  u_engine.u_datapath.divergence    from engine_lti_partition[1]_reg/Q
    clk_core   -1.795   4  u_corr0/scan_in                   from scan_in[1]
    clk_meas   -1.420   5  u_engine.u_datapath.history       from engine_lti_partition[1]_reg/Q
    clk_smp    -1.224   1  u_clock_reset.u_smp_reset.second_stage  from scan_lockup_0/Q
    clk_core   -1.064   1  u_corr3/rst_core_n                from u_clock_reset.u_core_reset.second_stage_reg/Q

The aligner's recurrence is still the ripple-carry phase adder (commit 841ee21 maps it against a
delay target, after this run). The clk_meas paths start at one register that synthesis merged from
the lti mux's partition select and the engine's equal history-SRAM select, and run through the
four history SRAMs' read data, which come from along the whole north edge, into the engine's
datapath in the same cycle; a register for each SRAM's read data beside the SRAM would give the
wire its own cycle. The scan_in budget of the partitions in functional mode and the one clk_smp
scan path through a lockup latch are as in ``sqm_top_place_2``.

The same CI run passed all of its eleven steps in 1,166 s: the sign-off lock, design, bench and
mutants checks of both levels, the partition's flow with its four checks, the early sign-off of
both levels, the floorplan check, the model's tests, the regeneration of the cases, the documents,
and the RTL divider-phase and four-state simulations. Not run: clock tree, routing and every check
after them.
