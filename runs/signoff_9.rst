Second release run of the same build, commit 8d78b6a
====================================================

``make signoff`` from a checkout of commit 8d78b6a in the build folder of ``runs/signoff_8.rst``.
The commit changed the ECO stage (each non-functional mode's constraints read alone) and the
pending list, so the partition's ECO ran again and gave the same database byte for byte (final
stage, views and GDS up to date), and the top ran from its ECO on. The partition's layout is
``runs/sqm_corr_route_5.rst``; the top's is described below as ``sqm_top_route_8``. Thread counts
were the Makefile's pinned ones. The run took 3,990 s and ended ``8 passed, 0 open, 4 failed``.
Each level's sign-off console is in ``runs/signoff/``, named with this run.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               496 s       passed (ECO again, same database)
sqm_corr-abstract          1 s         passed (up to date)
sqm_top-gds                388 s       passed: ECO 325 s, final 51 s, GDS 10 s
sqm_corr (sign-off)        2,013 s     **SIGNOFF PASS**, 29 checks passed
check-divider-phase        148 s       passed (RTL and the final netlist)
check-scan-shift           138 s       passed
check-reset-x              50 s        passed
check-floorplan            6 s         passed
sqm_top (sign-off)         623 s       FAIL on one item alone: the pending row ``sqm_top:slack``
                                       had nothing failing under it; 29 checks passed
check-crossings            121 s       failed: 4 of 6 sessions, every one at the slow corner
check-flat-timing          415 s       failed: functional mode at the slow corner
check-clock-targets        296 s       failed at the slow corner, passed at the fast one
=========================  ==========  ============================================================

Sign-off of each level
----------------------

``sqm_corr``: every check passes, slack included: setup +0.140 ns at the slow corner, hold
+0.059 ns in shift mode at the fast corner, power 80.6 mW, die area 1,901,952 um2 against the goal
of 1,902,000, 45,130 timed endpoints, 7 multicycle paths over 196 endpoints.

``sqm_top``: every check passes but slack, whose 36 timing items pass (setup +0.117 ns at the
slow corner, hold +0.037 ns at the fast corner, hold +0.082 ns in shift mode at the fast corner);
the 37th item is the pending row, which the pending list of commit 95592f3 drops. DRC (3 of 3),
LVS (12 of 12) and ``levels`` pass with the partition's passing run, the Metal1 off-grid band of
``signoff_5`` gone with it. Power 334.3 mW with the workload's activity, of which 322.5 mW in the
macros (the four partitions and the SRAMs); die area 11,581,498 um2 against the goal of
11,581,500.

Own checks
----------

Clock targets, slow corner: insertion delay from the top's clock pin to the partitions' flops and
SRAMs 5.040 ns on clk_core and 5.083 ns on clk_meas (limit 5.1, met); skew within clk_core
0.704 ns and within clk_meas 1.357 ns (limit 0.6, missed), within clk_smp 0.396 and hclk 0.502
(met); the 11 registers on the dividers' clock root, from 0.491 to 0.518 ns, stand apart by design
and are listed; crossing skew 0.847 ns flat between clk_core and clk_meas, 0.578 ns between
clk_core and clk_smp; each partition's two trees 0.136 to 0.146 ns apart against a budget of
0.070. Fast corner: every target met (skew within clk_meas 0.571 ns, the largest).

Flat timing, functional mode, slow corner: setup -0.241 ns on 19 clk_meas endpoints, from the dump
toggle of partition ``u_corr2`` into its integration registers (launch clk_core at 5.066 ns,
capture clk_meas at 4.292 ns, 0.686 ns of uncertainty), and -0.078 ns on 8 clk_core endpoints,
from the NCO load's slot register into its clock gates. The fast corner and shift mode meet.

Cause of the remaining misses: inside each partition the clk_meas tree reaches some flops about
0.77 ns before clk_core's latest, on top of a top-level offset between the two pins of 0.14 ns,
against a budget of 0.07; the partition's own constraints carry 0.10 ns of pin offset as
inter-clock uncertainty and not the top's share of the on-chip variation (review row K3), so its
own sign-off passes where flat timing does not.

Top build ``sqm_top_route_8``
-----------------------------

Built in ``runs/signoff_8.rst``'s run to extraction and here from the ECO on, against the
partition's final views of ``sqm_corr_route_5``: clock trees 135 s, hold passes 156 s, global
route 42 s, detailed route 738 s at 10 threads, ECO 325 s. The clock trees were built at the slow
corner alone and every clock net kept from repair once built; the partition pins were balanced
after global routing to 2.605 ns with 6 buffers, spread 0.055 ns. clk_smp's skew came out at
0.300 ns at the fast corner (1.284 ns on the trial before its nets were kept). The ECO's
functional pass at the fast corner found hold met (+0.005 ns); its shift pass at all three
corners repaired hold from -0.402 ns to an estimated +0.063 ns and routed 45 nets in 63 s with
every other wire held (4 violations on the first trial, 0 once 3 held nets were released), 0
antenna violations. Final utilization 74% with the partitions as macros.
