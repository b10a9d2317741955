Whole top sign-off run on the layout of sqm_top_route_3
=======================================================

The sign-off command ran whole on the top of ``sqm_top_route_3`` (routed against the
partition's final abstract), in both modes and at the three corners, with ``signoff run
signoff/sqm_top.toml -D build=FOLDER -j 8 --record``, from a checkout of commit 5505ff4. That
commit leaves the kit's extra DRC decks out at the top, as the release bars do above 10,000
cells; in the second whole run three of them had not ended after three and a half hours. The
log as printed, with its repeated scan-input notes left out, is
``runs/signoff/sqm_top.route_3.log``, and the figures are in ``runs/signoff.csv``.

The run took 42 minutes with 8 cores, DRC (2,502 s) and LVS (2,375 s) the longest. With the
partition's whole run passing DRC and LVS on the same GDS, both decks now take the partition
as a black box, so the top's DRC checks only the top's own shapes and the partitions' edges.
Its verdict::

    SIGNOFF FAIL sqm_top (not signed off): 24 passed; failed: antenna, lvs;
    open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

=============  ===================================================================================
Check          Result
=============  ===================================================================================
drc            passes the main rules (front end, back end, wells); the extra rules and
               density were not run
lvs            every comparison passes; the check fails only on the pending row for the
               partition's inside, under which nothing fails any more (row removed)
antenna        2 nets over the ratio of 200 on Metal3 (337.9 and 264.3), which the flow's own
               check reports too after four diode rounds
slack          setup func slow -0.081 ns (one endpoint, ``div_sync``); hold at the AHB inputs,
               -0.058 ns slow, -0.146 ns typical, -0.121 ns fast in func, -0.547 ns in shift
electrical     slew up to 6.73 ns on 113 diode pins beside partition outputs; capacitance up to
               750 fF on 32 repair-buffer outputs
clocks         slew 894 ps at one lockup latch, typical corner; port skew in shift 3.22 ns
levels         the partition's own whole run says FAIL
=============  ===================================================================================

Bench (14 runs), coverage, mutants, gate-level runs (18 of 18), equivalence, RTL, structure,
crossings, macro views, routing, the grid, IR drop, power and the constraints pass. The figures
of the open items agree with the partial run of the same layout (``sqm_top_route_3.rst``), so
the pending rows keep them.
