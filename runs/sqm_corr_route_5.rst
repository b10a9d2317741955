Partition to GDS in the release run's first build
=================================================

Run ``sqm_corr_route_5`` is the partition's build inside the first ``make signoff`` of commit
38360d6 (record ``runs/signoff_8.rst``), from synthesis to GDS and the three timing views in an
empty build folder, with 12 threads. It is the first partition routed with the flow changes that
followed ``sqm_corr_route_4``: data edges held to 1.0 ns with hold repair on the global routes, a
shift-mode hold pass, clock nets split after the tree where they drive more than 8 loads, and the
ECO that routes only the nets that it changed while every other wire is held
(``flow/lib/eco_route.tcl``). Two earlier builds of the same stages at 12 threads (commit 754904f
through extraction, and commit 98d1fea) gave the same routed trees and slack to the picosecond;
the second of them was built again here only because the stage stamps then hashed the build
folder's path along with the inputs' contents.

=================================================  ======================  ======================
Item                                               ``sqm_corr_route_4``    ``sqm_corr_route_5``
=================================================  ======================  ======================
clk_core tree, slow: mean / latest / skew          1.909 / 2.054 / 0.400   1.923 / 2.078 / 0.383
clk_meas tree, slow: mean / latest / skew          1.990 / 2.198 / 0.393   1.932 / 2.148 / 0.441
clk_core tree, fast: mean / skew                   0.763 / 0.171           0.767 / 0.170
setup after the tree, slow, clk_core / clk_meas    +0.057 / +0.115         -0.153 / +0.193
setup on the global routes, clk_core / clk_meas    -0.272 / -0.394         -0.198 / +0.167
routed setup, clk_core / clk_meas (flow)           +0.043 / -0.293         -0.019 / +0.240
after the ECO, clk_core / clk_meas (flow)          not routed              -0.023 / +0.239
routed hold, fast, clk_core / clk_meas (flow)      +0.021 / -0.016         +0.051 / +0.036
clock nets over 8 loads                            10                      0
final utilization                                  60%                     62%
=================================================  ======================  ======================

Tree figures are from ``reports/6_final.clock_trees.txt`` and ``reports/4_cts.clock_trees.txt``,
slack from ``reports/*.corners.txt``, in ns. The clock net count was read from the final database
by a short OpenROAD query (clock nets with more than nine pins).

Stage times at 12 threads
-------------------------

=============================  ==========
Stage                          Wall time
=============================  ==========
synthesis to detailed place    102 s
clock trees, hold passes       217 s
global route                   264 s
detailed route                 1,166 s
extraction                     38 s
ECO                            398 s
final, GDS                     75 s
three timing views             64 s
=============================  ==========

The partition's whole build took 2,260 s to GDS and 64 s more for its views.

ECO
---

The routed database missed setup at the slow corner on one endpoint by 0.019 ns in the flow's
reading (``code_measurement[0]_reg`` to ``look_tap_reg`` in channel 2). The functional ECO pass at
the slow and fast corners resized and buffered 20 endpoints to an estimated +0.065 ns, and routed
its 38 changed nets in 46 s with every other wire held: 0 router violations, 0 open nets and 0
antenna violations. The flow's final reading of the same path is -0.023 ns; the sign-off run read
+0.140 ns on it (``runs/signoff_8.rst``). The 0.16 ns between the two readings was not traced.

Result
------

The partition's whole sign-off run on this layout passes every check, slack included (setup
+0.140 ns at the slow corner, hold +0.059 ns in shift mode at the fast corner), and failed only on
a pending row that nothing failed under any more (``runs/signoff_8.rst``). Its own crossing report
misses the skew limit: the clk_meas to clk_core crossing at the slow corner shows -0.736 ns of
skew against 0.6 on 26 of 970 endpoints, with setup met (+0.245 ns) and hold met (+1.349 ns).
