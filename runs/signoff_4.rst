Whole top sign-off run on the layout of sqm_top_route_4
=======================================================

The sign-off command ran whole on the top of ``sqm_top_route_4``, in both modes and at the three
corners, with ``signoff run signoff/sqm_top.toml -D build=FOLDER -j 12 --record``, from a
checkout of commit bdfff0c (the shortened bench of commit 2185752 included). The log as
printed, with its repeated scan-input notes left out, is ``runs/signoff/sqm_top.route_4.log``,
and the figures are in ``runs/signoff.csv``. The run took 32 minutes, LVS (1,850 s) and DRC
(1,902 s) the longest. Its verdict::

    SIGNOFF FAIL sqm_top (not signed off): 25 passed; failed: antenna, slack, clocks,
    electrical; open: levels; not applicable: frozen, rebuilt, faults, record

Antenna, clocks and electrical fail only on pending rows of ``sqm_top_route_3`` under which
nothing fails any more; those rows are gone from the list. Slack fails on two such rows and on
one new item:

=============  ===================================================================================
Check          What failed
=============  ===================================================================================
slack          hold func fast -0.072 ns, one endpoint of 7,677: ``scan_in[17]`` to
               ``u_engine.u_band_state.count_bank[74]_reg/SCD``, an input that functional mode
               times on clk_core
levels         the partition's own whole run says FAIL (open)
=============  ===================================================================================

Worst setup is +0.082 ns. DRC (main rules; the extra rules and density were not run), LVS,
antennas, routing, bench (14 runs on the shortened cases), gate-level runs (18 of 18), coverage,
mutants (survivors 13, 20, 21 and 91), equivalence, RTL, structure, crossings, macro views, the
grid, IR drop, power, electrical, clocks and the constraints pass.

=======================================  ===========================  ===========================
Item                                     ``sqm_top_route_3``          ``sqm_top_route_4``
=======================================  ===========================  ===========================
setup, func, slow                        -0.081 ns (1)                +0.082 ns
hold, func                               -0.146 ns typical (23)       -0.072 ns fast (1)
hold, shift                              -0.547 ns slow (74)          met
slew / capacitance over the limits       113 / 32 pins                none
clock slew, port skew in shift           894 ps, 3.22 ns              met
antenna nets                             2                            0
DRC, LVS                                 pass                         pass
=======================================  ===========================  ===========================
