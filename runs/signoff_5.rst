Whole sign-off runs of sqm_corr_route_3 and sqm_top_route_5
===========================================================

Three whole runs in both modes, each with ``--record`` from a checkout of its layout's flow:

* the partition ``sqm_corr_route_3`` as routed, before its ECO: ``signoff run
  signoff/sqm_corr.toml -D build=FOLDER -j 8`` on commit 2b1e689 (its DRC alone took 5,432 s);
* the same partition after its setup ECO, on commit 7fb79a2, ``-j 6``;
* the top ``sqm_top_route_5``, built against the partition's abstract before the ECO, on commit
  66afa4b, ``-j 6``. Its ``levels`` check reads the first partition run.

The console output of the partition's runs is in ``runs/signoff/sqm_corr.route_3.log`` and
``runs/signoff/sqm_corr.route_3_eco.log``. The pending list of each commit still held rows of the earlier layouts, so some items fail only
because nothing fails under a row any more; they are marked below.

================  ===========================  ===========================  ===========================
Check             partition before its ECO     partition after its ECO      top
================  ===========================  ===========================  ===========================
slack             open: setup -0.146 ns, 10    pass (36 of 36)              fail: shift hold -0.070 ns
                  of 17,049 endpoints                                       at the slow corner, 3
                                                                            endpoints; the pending
                                                                            functional hold row is
                                                                            stale
electrical        pass; the pending row is     pass                         fail: kept_feed_5/X at
                  stale                                                     337.8 fF (300 allowed),
                                                                            slow and typical
parasitics        pass                         fail: 3 nets with partial    pass
                                                parasitics
routing           pass                         fail: the same 3 nets open   pass
lvs               pass                         fail: the same 3 nets open   error: the partition not
                                                                            taken as clean, see below
drc               pass (5,432 s)               pass (5,252 s)               fail: metal1_pin_Offgrid,
                                                                            8,192 markers and more
antenna, grid,    pass                         pass                         pass
ir, placement,
crossings,
clocks, sdc,
exceptions,
constrained
bench, gatesim,   pass: 13 of 13, 18 of 18,    pass                         pass: 14 of 14, 18 of 18,
coverage,         lines 98.98%, branches                                    mutants 27 of 30 and 19
mutants, equiv,   97.88%, mutants 28 of 30                                  of 20 control
rtl               and 18 of 20 control
================  ===========================  ===========================  ===========================

Partition before its ECO::

    OPEN  slack        35 of 36 items passed, 294 s
            fail setup/func/slow_1p08V_125C: -0.14565 ns (at least 0), u_nco_load.stage_data[26]_reg/Q
            to shadow[890]_reg/D; 10 of 17049 endpoints miss, by 0.8266 ns in all
    SIGNOFF FAIL sqm_corr (not signed off): 26 passed; failed: electrical; open: slack

The tap select that missed by 1.290 ns in ``signoff_2`` is timed over its four clk_core periods
now, and the SRAM output that carried 69 fF is within its 64 fF. The multicycle path is counted
by sign-off as seven exceptions over 196 endpoints.

Partition after its ECO: setup and hold pass at every corner in both modes, and three nets whose
drivers the ECO's routing left apart fail routing, parasitics and LVS::

    FAIL  lvs          9 of 10 items passed, 1356 s
            fail opens: 3 opens: _02781_ is in 2 pieces, the smallest with _37831_/Y (960.96, 497.07),
            _22310_ is in 2 pieces, the smallest with _55730_/Y (1230.24, 791.91), net21555 is in 2
            pieces, the smallest with rebuffer21559/X (1199.28, 432.81)

The ECO's detailed route had ended with no violation, and the flow's own extraction warned on the
three nets (``RCX-0114``, the wire does not start at a pin) without stopping.

Top: setup passes in both modes at every corner; functional hold passes at the fast corner, where
``sqm_top_route_4`` missed by 0.072 ns; macros, antennas, crossings and port skew pass::

    FAIL  slack        35 of 37 items passed, 491 s
            fail hold/shift/slow_1p08V_125C: -0.069692 ns (at least 0), read_data[3]_reg/Q to
            hrdata[3]_reg/D; 3 of 11089 endpoints miss, by 0.09167 ns in all
    FAIL  electrical   15 of 19 items passed, 489 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst kept_feed_5/X 337.8 fF (at most 300)

The top's LVS passed every item but the partition's inside. It takes a partition as clean only
from a partition run that signs off, and the partition's run ended FAIL, on its open setup and on
a pending row (electrical) that nothing failed under any more; with the row gone the run would
have ended OPEN, and whether the top's LVS takes an OPEN run as clean was not tried.
``sqm_top_route_4`` had passed this item in ``signoff_4``::

    ERROR lvs          12 of 13 items passed, 2184 s
            error inside/sqm_corr: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

Verdicts::

    SIGNOFF FAIL sqm_corr (not signed off): 26 passed; failed: electrical; open: slack     (before the ECO)
    SIGNOFF FAIL sqm_corr (not signed off): 25 passed; failed: routing, lvs, parasitics   (after the ECO)

The top's run ended after its DRC (7,000 s)::

    FAIL  drc          3 of 4 items passed, 7000 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
            (All features are on a drawing grid of 5 nm)' at (7745.63, 45.88) in sqm_top, ...
    SIGNOFF FAIL sqm_top (not signed off): 25 passed; failed: drc, lvs, slack, electrical; open: levels

The off-grid markers lie on one band, y 45.28 to 45.88 um, from x 17 to 7,859 um, so across all
four partitions (37.7 to 38.3 um above each partition's origin). The partitions are placed on the
5 nm grid, the partition's own DRC passed on its GDS, and the top's DRC of ``signoff_4`` passed
with the partition of ``sqm_corr_route_2``; the cause was not looked into. The top's setup slack
is +0.179 ns. ``runs/signoff.csv`` holds the figures of the partition's run before its ECO and
of this top run; the console output of the top's run is in ``runs/signoff/sqm_top.route_5.log``.
