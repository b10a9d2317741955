First whole sign-off runs
=========================

The sign-off command ran whole on each level's layout of ``sqm_corr_route_1`` and
``sqm_top_route_1`` (RTL of commit 3301995), with ``signoff run signoff/LEVEL.toml -j N --out
build/signoff/LEVEL.full``, in both modes and at the slow, typical and fast corners. The logs as
printed are ``runs/signoff/sqm_corr.full.log`` and ``runs/signoff/sqm_top.full.log`` (the top's
with its repeated scan-input notes left out).

Partition
---------

The run took 85 minutes, most of it in the DRC decks (5,103 s to the last check), with 4 cores.
Its verdict::

    SIGNOFF FAIL sqm_corr (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim,
    antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

DRC, LVS, the grid, IR drop, routing rules, the macro views, equivalence, crossings and the
constraints pass. An earlier attempt of the same run, stopped after its routing check, failed the
minimum area rule 8,805 times on Metal2: the ECO stage had written its database after extraction,
which drops the router's patches. The stage now keeps the routed database when it repairs nothing,
and the partition's final stages were run again before this run.

=============  ===================================================================================
Check          What failed
=============  ===================================================================================
bench          run merge: the last-chip start of a slot (fixed at the freeze commit)
coverage       not measured: needs every bench run to pass
mutants        not measured: the merge run fails with no mutant on
gatesim        all 18 runs: the aligner's assertion with random initial states (seeds 1 and 3)
slack          setup func slow -0.998 ns (358 endpoints); removal -0.004 ns at rst_meas_n; shift
               hold -0.063 ns fast at nco_data[0]
electrical     slew 3.04 ns on 9 pins, capacitance 325 fF on 8, SRAM outputs to 77 fF
clocks         clock slew 209 ps at one pin (lti_rdata[16]_reg)
antenna        one net, ratio 210.84 against 200
record         no --record run
=============  ===================================================================================

Top
---

The run started at 02:34 with 8 cores. Every check but DRC had printed when these records were
written, and the DRC decks were still running on the flattened top with its four partitions; the
run's verdict is not on record. Of the checks that printed, lock, design, size, equivalence,
placement, antennas, the grid, parasitics, corners, the macro views, the constraints, exceptions,
SDC, power, IR drop, RTL equivalence of the final netlist and the routing rules pass. These failed:

=============  ===================================================================================
Check          What failed
=============  ===================================================================================
structure      htrans[0] unread (an [[allow]] entry was added after the run)
crossings      reset crossings between hclk and clk_core without entries; rst_n, hresetn,
               rst_meas_n and rst_bus_n matched by no entry
bench          run merge, as in the partition
coverage       not measured
mutants        not measured
gatesim        all 18 runs, as in the partition
electrical     slew to 5.19 ns on the nets of the diodes beside partition pins (49 pins),
               capacitance to 743 fF (38 pins), fanout 16 on two clock buffers
slack          setup func slow -3.316 ns (div_sync into the root group, and inside the divider);
               recovery -0.165 ns; func hold -0.082 ns on one scan input; shift setup -13.92 ns
               (scan_en to the partitions); shift hold -2.85 ns and output hold -2.94 ns (hclk)
clocks         port skew 3.99 ns at div_sync's sampler; in shift, 3.59 ns at the hclk ports
lvs            stopped: nothing shows the partition clean inside until it is signed off
=============  ===================================================================================

Every failed item stands in ``signoff/pending``. What was not done: the top's verdict, a run with
``--record`` at either level, and any run on the frozen RTL's layout, which has not been built.
