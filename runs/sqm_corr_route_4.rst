Partition to GDS with the new clock trees
=========================================

Run ``sqm_corr_route_4`` builds the partition from synthesis to GDS with
``make sqm_corr-gds sqm_corr-abstract THREADS=8`` in a build folder of its own, on commit 806c11e
up to detailed routing and commit 3c91f12 from the ECO on, whose changes after 806c11e touch no
stage before the ECO. It carries the clock trees of ``runs/sqm_corr_clock_trials.rst`` (a buffer
every 250 um, gated branches balanced), crossings between the two clock pins timed with the top's
0.10 ns pin offset as inter-clock uncertainty, a setup margin of 0.1 ns for the sizing repair on
the global routes, and stages that stop on router violations or open wires.

=================================================  ======================  ======================
Item                                               ``sqm_corr_route_3``    ``sqm_corr_route_4``
=================================================  ======================  ======================
clk_core tree, slow: mean / latest / skew          2.257 / 2.636 / 0.678   1.909 / 2.054 / 0.400
clk_meas tree, slow: mean / latest / skew          2.323 / 2.537 / 0.391   1.990 / 2.198 / 0.393
clk_core tree, fast: mean / skew                   0.921 / 0.266           0.763 / 0.171
setup after the tree, slow, clk_core / clk_meas    -0.039 / +0.079         +0.057 / +0.115
setup on the global routes, clk_core / clk_meas    -0.282 / +0.031         -0.272 / -0.394
routed setup, clk_core / clk_meas (flow)           -0.208 / -0.119         +0.043 / -0.293
routed hold, fast, clk_core / clk_meas (flow)      +0.005 / +0.008         +0.021 / -0.016
detailed routing with antenna rounds               about 67 minutes        5,611 s
final utilization                                  61%                     60%
=================================================  ======================  ======================

Tree figures are from ``reports/6_final.clock_trees.txt`` (each sink midway between its early and
late arrival, routed and extracted), slack from ``reports/*.corners.txt``, both in ns. The
crossings of ``sqm_corr_route_4`` carry 0.10 ns more uncertainty than those of
``sqm_corr_route_3``.

Result
------

clk_core met setup as routed, for the first time without an ECO, and its latest sink came 0.58 ns
earlier. The miss moved to seven read-port paths from the latched measurements into ``lti_rdata``
(clk_core to clk_meas, one clk_core period less 0.786 ns of uncertainty)::

    measurement[296]_reg/Q (sg13g2_sdfrbpq_1)     162 fF   1.024 ns
    _32473_/Y (sg13g2_a21oi_1)                     61 fF   0.522 ns
    u_read_port.u_hold_word.g_bit[40].u_delay/X              0.662 ns
    _38594_/Y (sg13g2_o21ai_1)                    108 fF   1.289 ns   slew 1.630 ns
    lti_rdata[40]_reg/D                                               slack -0.293 ns

The gates after the read mux are the weakest of their kind and drive long wires with edges of 1.6
to 1.8 ns, which the Liberty limit of 2.5 ns allows. The repair on the global routes read these
paths at -0.148 ns and sized them, and the antenna diodes that followed on the same global routes
took them to -0.394 ns, with no repair after them.

ECO
---

The ECO sized 9 cells, swapped pins on 12 and added 48 hold buffers, which left setup at
-0.213 ns on the extracted wires and hold met. Its detailed route took every net from its guide
again, as in ``sqm_corr_route_3``, but did not converge this time (46,620, 46,567 and 46,581
violations in its first three iterations), and it was stopped. The final database, GDS and
abstract were then written from the routed database as it was (``5_3_eco.odb`` a copy of
``5_2_route.odb``), which the flow's own report gives as above: setup -0.293 ns on clk_meas, hold
-0.016 ns on 4 clk_meas endpoints at the fast corner. The ECO's change list also missed the nets of
swapped pins, since a swap keeps the cell's master and place. Commit 3c91f12 adds them.

Trials on the global routes
---------------------------

Two trials ran the tree, hold and global route stages again from this run's placement (its
``3_place.odb``), in a scratch folder, with a limit of 1.0 ns on the edges that the flow's
electrical repair allows (``flow_max_transition``, in the flow's constraints only), the second
also with hold repair after the sizing on the global routes (``route_hold_repair``).

=======================================  ===============  ===============  ===============
On the global routes, flow figures (ns)  this run         limit 1.0 ns     and hold repair
=======================================  ===============  ===============  ===============
setup, slow, clk_core                    -0.272 (46)      -0.133 (11)      -0.132 (9)
setup, slow, clk_meas                    -0.394 (2)       +0.092           +0.182
hold, slow, clk_core / clk_meas          +0.183 / +0.116  +0.122 / -0.134  +0.182 / +0.240
hold, fast, clk_core / clk_meas          +0.029 / -0.023  +0.021 / -0.185  +0.051 / +0.051
utilization                              60%              not read         62%
=======================================  ===============  ===============  ===============

Both settings are in the flow from commit d85b96a on. The second trial's detailed route was
started to see whether the partition routes without an ECO, and stopped after its first pass
(18,605 violations at 4 threads in 44 minutes) to free the machine for the top's build, so that
question is open. The ECO needs an incremental detailed
route before it can be trusted with more than a few cells.
