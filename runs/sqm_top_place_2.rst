Top placement with timing-driven placement and timing repair
============================================================

The top had been placed for wire length alone, because the timing-driven placer had stopped in
its own repair of the clk_core reset net::

    [CRITICAL RSZ-2008] buffering pin _17776_/X: wire step options empty

``_17776_`` is the test-mode bypass of the clk_core reset synchronizer (an ``a21o_1``), whose net
``rst_core_n`` runs from the clock unit at the centre of the north edge to the top's clk_core
registers and to all four partitions. Run ``sqm_top_place_2`` turns timing-driven placement back
on and adds ``repair_timing -setup`` with a 0.1 ns margin, as at the partition, on the RTL of
commit b47c873 and the partition's abstract from ``sqm_corr_place_2``.

The crash did not come back. The same floorplan database that the stop was reported on was
placed again, timing-driven, and finished; so did every later netlist. The database that crashed
was not kept, so its cause was not found, and nothing in the flow was changed for it.

Timing repair then stopped on a net that the flow itself had frozen::

    [ERROR ODB-0372] Attempt to disconnect iterm _15314_/B of dont_touch net align_rate[20]

The flow keeps the delay cells that the RTL instantiates for hold, and their input nets, so that
repair does not take them for buffers. ``align_rate[20]`` also feeds the aligner's adder, which
repair had to change. Each kept cell now gets a net of its own, fed by a buffer where the net has
other loads (70 here, 57 in the partition). A second finding came from the failing endpoints: the
slowest partition inputs all started at ``u_bank0``. Synthesis had merged the four equal
distribution banks into one, which drove every partition across the die. The banks and the SRAM
wrappers are now synthesized apart before flattening, and each partition has its own bank again.

=============  ====================  ====================  ====================
Clock          sqm_top_place_1       before timing repair  sqm_top_place_2
=============  ====================  ====================  ====================
clk_core WNS   -9.974 ns (127)       -14.079 ns (63)       -9.419 ns (63)
clk_core TNS   -436.5 ns             -544.6 ns             -367.3 ns
clk_smp WNS    +0.345 ns             -0.506 ns (1)         -0.480 ns (1)
clk_meas WNS   -9.112 ns (309)       -5.160 ns (159)       -2.447 ns (32)
clk_meas TNS   -1,459.2 ns           -425.7 ns             -29.7 ns
hclk WNS       +4.680 ns             +5.328 ns             +5.248 ns
=============  ====================  ====================  ====================

Slack is at the slow corner with ideal clocks, scan registers, clock gates, 5% OCV derates and
the SDC's uncertainty. Run 1 had older RTL throughout. The bounds are 5% of each period: -0.29 ns
(clk_core), -0.57 ns (clk_smp) and -1.14 ns (clk_meas). clk_smp and hclk meet them; clk_core and
clk_meas do not, and the paths that remain need the RTL::

    clk_core  -9.419   32  u_align.phase                 from u_align.rate_step[1]_reg/Q
    clk_core  -8.569    1  u_align.saturated_high_pass   from u_align.rate_step[1]_reg/Q
    clk_meas  -2.447   25  read_data                     from u_align.phase_latched[29]_reg/Q
    clk_core  -2.057    4  u_corr0/scan_in               from scan_in[3]
    clk_meas  -0.977    1  u_engine.u_datapath.iono_free from code_period[23]_reg/Q

The aligner's phase recurrence runs from the rate register through the 32-bit phase adder,
mapped as a ripple of about 30 AND-OR stages, then through the wrap and saturation decision that
selects the next phase and whole offset, about 75 cells with the repair buffers. The phase steps once for each
sample, every second clk_core cycle, so the add can be spread over the two cycles, or the
adder kept to a prefix tree ahead of a one-gate decision. The clk_meas read mux takes
``phase_latched`` straight from clk_core within one clk_core period (a crossing); a clk_meas copy
of the latched status would give it a whole clk_meas period. In an intermediate run on the RTL of
an hour earlier, the worst clk_meas paths ran from one engine register, merged with the history
SRAMs' address, across the die to the engine's datapath (-2.70 ns). The functional-mode budget of
the partitions' ``scan_in`` pins (2.9 ns at the top's pins, 1.2 ns inside the partition) cannot be
met over the 3 mm from the north edge; it carries no function in that mode and needs a looser
budget. The one clk_smp endpoint is a scan path through a lockup latch, which the flow times only
because it leaves ``scan_en`` free for repair; sign-off holds it at 0.

The picture (``sqm_top_placed.png``, from ``make pictures``) shows the four partitions in a row
along the south edge with plain channels of about 20 um, and the strip above them with the five
SRAMs along its north edge: a history SRAM above each partition's satellites, and the
filter-state SRAM beside the second one, west of the centre gap. The strip's cells are sparse
over most of its length and densest at its west end (capture and alignment) and east end (result
port). No region of the strip is filled, so congestion there is not expected; it is not measured
before global routing.

Global placement ended at an overflow of 0.0999, with 21.9% of timing-driven repair area.
``check-floorplan`` passes. Hold with ideal clocks reads -1.25 ns (clk_core, 10 endpoints, the
reset synchronizers' test bypass) and is left to the clock tree and hold repair. The top's grid
joins each partition's TopMetal1 supply pins with 351 VDD and 364 VSS vias from the TopMetal2
straps (338 VSS on the east partition). Not run: clock tree, routing, extraction, IR drop.
