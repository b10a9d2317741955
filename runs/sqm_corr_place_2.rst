Partition placement with timing repair
======================================

Until this run the partition's placement stage ran only ``repair_design`` after global placement,
so every path kept the drive strengths that synthesis gave it. Run ``sqm_corr_place_2`` adds
``repair_timing -setup`` with a 0.1 ns margin before detailed placement, on the RTL of commit
aa7b722 (``NUM_TAPS`` 5, the partition's resets released by local synchronizers). Slack is read
at the slow corner with ideal clocks, scan registers and clock gates in, 5% OCV derates and the
SDC's uncertainty, from placement parasitics.

The first pass of repair strung buffers on the side paths of the NCO adders and left them there::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Removing 235 buffers in rebuffer chains of 8 or more
    [INFO RSZ-0026] Removed 237 buffers.

Of the 305 buffers that the pass had inserted, 235 stood in chains of eight or more (the resizer
counts two more as removed than were named). The flow now removes such chains by name and repairs
again by sizing and pin swaps only. In a first run of this stage, removing the chains alone took
the worst slack from -1.181 to -1.090 ns, and the second pass then halved the failing endpoints.
That run stopped the top's repair later (ODB-0372, see ``sqm_top_place_2``), so every delay cell
that the RTL instantiates now gets a net of its own, fed by a buffer where the net has other loads
(57 buffers here), and this is the run after that change. The run before it, ``sqm_corr_place_1``,
is the placement that this stage replaced (``NUM_TAPS`` 7, older RTL, no timing repair).

=============  ====================  ======================  ====================
Figure         sqm_corr_place_1      before timing repair    sqm_corr_place_2
=============  ====================  ======================  ====================
clk_core WNS   -2.264 ns             -2.231 ns               -0.857 ns
clk_core TNS   -4,185.7 ns (4,677)   -2,606.6 ns (3,495)     -293.2 ns (1,125)
clk_meas WNS   +0.011 ns             +0.284 ns               +0.274 ns
clk_meas TNS   0                     0                       0
Cell area      1,195,158 um2, 55%    not recorded            1,034,814 um2, 56%
=============  ====================  ======================  ====================

The bound is 5% of each period: -0.29 ns for clk_core and -1.14 ns for clk_meas. clk_meas meets
it, and clk_core misses it by 0.57 ns. The clk_core paths that remain are the RTL's, and need a
change there (worst slack, endpoints, register, start point, from ``reports/3_place.failing.txt``)::

    clk_core  -0.857   43  g_channel.u_channel.look_phase            from u_nco_load.sub_slot_step_reg/Q
    clk_core  -0.824    4  g_channel.u_channel.carrier_carry         from u_nco_load.sub_slot_step_reg/Q
    clk_core  -0.724  419  dump_data                                 from ...u_correlator.g_bank[1].bank_taps[3]_reg/Q
    clk_core  -0.706  229  g_channel.u_channel.u_correlator.g_bank.bank_q  from ...accumulate_start_reg/Q
    clk_core  -0.700  190  g_channel.u_channel.u_correlator.g_bank.bank_i  from ...dump_sub_slot_reg/Q

The worst starts at the one ``sub_slot_step`` register of the NCO load unit, which selects the
sub-slot's carrier phase and frequency in all four channels, then runs through the 32-bit phase
adder to its carry, about 40 gates deep: the adder is mapped as a ripple of NAND gates, not as a
prefix tree. The ``dump_data`` group runs from a tap-line bit through the sign of the product and
the 24-bit accumulate adder (again a ripple) into the dump register, which loads the sum that
includes this sample. The accumulator banks start at each channel's ``accumulate_start`` and
``dump_sub_slot`` registers, which fan out to every accumulator bit of the channel. Selecting the
sub-slot's NCO words a cycle earlier, loading the dump register from the accumulator register
rather than from its adder, and copying the control registers for each bank would each take a
mux level, an adder or a large fanout out of those paths.

The picture (``sqm_corr_placed.png``, from ``make pictures``) shows the two band SRAMs side by
side on the south edge with their keep-outs, and the cells spread evenly over the rest of the
core at 56%. Cells are denser in a column at the centre, under the clock and reset pins and in
the gap between the two SRAMs, where the integration units meet. A few small voids stay near the
north edge. Congestion is not measured before global routing.

Global placement ended at an overflow of 0.099. Detailed placement and ``check_placement`` passed.
Hold is not judged here: with ideal clocks clk_meas reads -0.40 ns on 128 crossing endpoints,
which the clock tree and hold repair must settle. Not run: clock tree, routing, extraction.
