Partition to GDS, second pass
=============================

Run ``sqm_corr_route_2`` builds the partition of the frozen RTL to GDS with
``make sqm_corr-gds THREADS=12`` from synthesis to the tree and ``THREADS=10`` from global routing
on. The RTL is that of commit 95d936e, and the flow that of commit e9cabe8 to the tree and of
commit d454ada (the repair at global route by sizing) from global routing on. It answers the misses
of ``sqm_corr_route_1`` and its whole sign-off run.

===================================  ===============================  ===============================
Item                                 ``sqm_corr_route_1``             ``sqm_corr_route_2``
===================================  ===============================  ===============================
utilization as placed                52.5% (growth 1.18)              55% (growth 1.11)
outline                              2,003.52 x 1,001.70 um           1,950.24 x 975.24 um
clk_core after the tree, slow        -0.355 ns (1)                    -0.100 ns (1)
clk_core at global route, slow       -1.019 ns (637), no repair       -0.243 ns (99), after sizing
clk_meas at global route, slow       -0.164 ns (6)                    -0.451 ns (3)
clk_core final, slow                 -0.822 ns (186)                  -0.103 ns (5)
clk_meas final, slow                 -0.194 ns (3)                    -0.934 ns (19)
hold final, fast                     +0.032 ns                        +0.035 ns
antenna nets after routing           1 (ratio 211)                    0
router violations                    0                                0
final utilization                    57%                              60%
===================================  ===============================  ===============================

Figures are from ``reports/*.corners.txt`` of each run, one session with the slow and fast corners.

Changes
-------

* The floorplan's placement growth is 1.11 in place of 1.18, since the partition placed at 52.5%
  with 1.18 (1.18 x 52.5 / 56 = 1.11). Detailed placement now reports 55%.
* The tree stage gives a register whose clock edge is slower than 150 ps at the slow corner, as
  placed, a buffer of its own (three sinks, two of them the SRAMs' clocks), and repairs slew and
  capacitance with a 25% margin for the routed wires.
* ``rst_meas_n`` passes a delay cell on its way to its synchronizer, since hold repair does not see
  removal checks (-0.004 ns in the first run).
* The data inputs' minimum input delay in ``func`` is 0.0 ns, as in ``shift``, so that hold repaired
  in the flow holds in both modes (-0.063 ns in ``shift`` in the first run).
* Global routing is followed by an incremental round of repair on the routed wires: slew and
  capacitance with the 25% margin, then setup by sizing, pin swaps and cloning.
* Detailed routing allows four rounds of antenna repair in place of two.

The repair at global route took four attempts. With buffering, one round strung 38 single buffers
on one scan path, which ended 1.93 ns short once legalized::

    clk_core    -1.931     9  shadow      from g_channel[0].u_channel.ahead_code_select[2]_reg/Q

Removing those chains inside the incremental round took the session past 48 GB, and it was killed;
removing them after it crashed the router (``grt::GlobalRouter::removeNet``); repair that may
remove buffers stopped it with ``GRT-0228`` (edge usage 65535). The stage now keeps buffers in
place (``-skip_buffering -skip_buffer_removal``). The first of these attempts also failed because
the stage script was edited while the stage ran; the flow's scripts are edited only between runs.

Routing
-------

Global routing ran in 55 seconds with no overflow. Detailed routing reached 0 violations, then
antenna repair put 390 diodes on 384 nets and 7 more in a second round, after which no net breaks
the rule (``reports/5_2_route.antennas.txt``).

Setup
-----

clk_core ends at -0.103 ns on 5 endpoints, nco words from clk_meas into the shadow registers. The
clk_meas misses are the dump integration's tap select, one clk_core period from a dump register
to ``captured_tap``, where a single-drive gate of the 64-way select drives 106 fF of routed wire::

    1    0.106    1.444    1.351   22.999 v _34007_/Y (sg13g2_nand3_1)
    ...
                                   -0.934   slack (VIOLATED)

Sizing at global route saw this net shorter. The ECO stage is still report-only (see
``sqm_corr_route_1``), so the miss stands as routed.

Clock trees
-----------

::

    6_final slow  clk_core  insertion mean 2.167 min 1.939 max 2.371 ns, skew 0.432 ns
    6_final slow  clk_meas  insertion mean 2.260 min 2.061 max 2.448 ns, skew 0.388 ns
    6_final slow  between trees: mean insertion delays 0.093 ns apart

Skew within each tree is still about twice the plan's 0.20 ns: the gated branches come out later
than the free registers.
