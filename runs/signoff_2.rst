Second whole sign-off runs
==========================

The sign-off command ran whole on each level's layout of ``sqm_corr_route_2`` and
``sqm_top_route_2``, with ``signoff run signoff/LEVEL.toml -j N --record --out
build/signoff/LEVEL.full``, in both modes and at the slow, typical and fast corners. Both ran from
a checkout of commit 6651006, so that no edit in the working tree reached them. The logs as
printed are ``runs/signoff/sqm_corr.full.log`` and ``runs/signoff/sqm_top.full.log`` (the top's
with its repeated scan-input notes left out), and the figures are in ``runs/signoff.csv``.

Partition
---------

The run took 94 minutes with 4 cores, most of it in the DRC decks (5,378 s) and the mutants
(5,477 s). Its verdict::

    SIGNOFF FAIL sqm_corr (not signed off): 24 passed; failed: antenna, slack, clocks;
    open: electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Antenna and clocks fail only on pending rows of the first run under which nothing fails any
more (one antenna net, the clock slew at ``lti_rdata[16]_reg``); those rows, and the removal
and shift-hold rows, are gone from the list. Bench (13 runs), coverage, mutants, gate-level
runs (18), equivalence, RTL, DRC, LVS, routing, the grid and IR drop, crossings and the
constraints pass.

=============  ===================================================================================
Check          What failed
=============  ===================================================================================
slack          setup func slow -1.290 ns, 76 of 17,049 endpoints, -15.47 ns in all, from
               ``dump_data`` through the 64-way tap select to ``captured_tap`` (clk_core to
               clk_meas); no other setup, hold, recovery or removal item fails in either mode
electrical     capacitance 69.11 fF on one SRAM output (64 fF allowed), slow corner
=============  ===================================================================================

The first run's misses and their state in this one:

=======================================  ===========================  ===========================
Item                                     ``sqm_corr_route_1``         ``sqm_corr_route_2``
=======================================  ===========================  ===========================
setup, func, slow                        -0.998 ns (358)              -1.290 ns (76)
removal, rst_meas_n                      -0.004 ns                    met
hold, shift, fast                        -0.063 ns                    met
slew / capacitance over the limits       9 / 8 pins                   0 / 1 pin
clock slew                               209 ps, one pin              met
antenna nets                             1                            0
gate-level runs                          0 of 18                      18 of 18
=======================================  ===========================  ===========================

Top
---

The run started with 8 cores while the partition's run went on. Every check but DRC had
printed when this record was written::

    FAIL  crossings    7 of 8 items passed
    FAIL  slack        29 of 39 items passed
    OPEN  electrical   7 of 19 items passed
    FAIL  macros       14 of 15 items passed
    FAIL  clocks       14 of 20 items passed
    FAIL  lvs          10 of 13 items passed

Bench (14 runs), coverage, mutants, gate-level runs (18 of 18), equivalence, RTL, structure,
antennas, routing, the grid, IR drop, power and the constraints pass.

==========================================  ========================  ==========================
Item                                        first run                 this run
==========================================  ========================  ==========================
setup, func, slow                           -3.316 ns (11)            -0.487 ns (1)
recovery, func, slow                        -0.165 ns (8)             met
setup, shift, slow (scan_en)                -13.92 ns (221)           met
hold, func, worst corner                    -0.082 ns (1)             -0.227 ns slow (24)
hold, shift, slow                           -2.85 ns (49)             -1.131 ns (86)
output hold, shift                          -2.94 ns (34 ports)       met
port skew, func                             3.99 ns                   met
port skew, shift                            3.59 ns (hclk)            3.204 ns (root registers)
crossings                                   3 items                   1 item
gate-level runs                             0 of 18                   18 of 18
==========================================  ========================  ==========================

What the top's remaining misses come from:

* LVS and the macro views: the top was routed against the partition's abstract from its tree
  stage, whose obstructions cover only what the unrouted partition had on Metal2 to Metal5. 169
  top wires touch the routed partition's wires near its north edge, and two of them short
  ``lti_rdata[119]`` with ``lti_rdata[120]`` over ``u_corr1``. The top must be placed and routed
  again against the partition's final abstract. An abstract that blocks every used layer over
  the whole outline was tried, and the top's floorplan then stopped with PSM-0069: the
  partition's TopMetal1 supply straps were hidden from the top's grid.
* Setup (-0.487 ns) and the largest capacitance (560 fF) are one net: ``u_capture.pin_epoch_reg``
  feeds the RTL's hold delay cell, whose input net the flow keeps, so repair never buffers it.
* Slew on the diodes beside the partitions' output pins, up to 5.30 ns: the partitions' drivers
  see the whole top net with its diode, and repair at global route put no buffer beside them.
* Hold at the AHB inputs: the hclk registers at ``haddr`` capture up to 0.7 ns after the mean
  arrival that the budget counts from, behind a slow-sink buffer and the padded hclk root; hold
  was repaired at the fast corner on placement's estimate only.
* Port skew in shift: the registers on clk_core's root lead the family's tree by its insertion
  delay when scan_clk drives every root.
* Crossings: the root reset synchronizer's first stage ends the root scan domain, so it feeds
  the lockup latch after it.
