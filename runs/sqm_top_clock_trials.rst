Top clock trees on the partition's placed abstract
==================================================

These trials ran the top's placement and clock tree stages of commit 2702026 in a scratch
build folder, with the partition's abstract written from its placement (``ABSTRACT_SOURCE``
``3_place.odb``), so that the top's trees could be tried while the partition was being routed.
Latencies are read at the slow corner with placement parasitics, each register midway between
its early and late arrival (``reports/*.clock_trees.txt`` and a listing of every sink).

Placement
---------

The top placed with the engine's registered SRAM ports, its two-cycle arithmetic steps and the
bytewise alignment adder (``reports/3_place.clocks.txt``)::

    3_place clock clk_core   setup WNS  -1.058 TNS     -1.69 failing     4
    3_place clock clk_meas   setup WNS   0.009 TNS      0.00 failing     0
    3_place clock clk_smp    setup WNS  -0.820 TNS     -0.82 failing     1
    3_place clock hclk       setup WNS   5.520 TNS      0.00 failing     0

Every failing endpoint is a scan path in func mode: ``scan_out`` from ``u_corr0/scan_out[3]``
(-1.058 ns), ``u_corr0/scan_in`` and ``u_corr3/scan_in`` (-0.278 and -0.119 ns), and the clk_smp
reset synchronizer's scan input from ``scan_lockup_0`` (-0.820 ns). No functional path misses.
Against ``sqm_top_place_4`` (-1.816 ns on clk_core, -3.017 ns on clk_meas) both functional
clocks now meet the bound of 5% of the period. The scan port budgets were then set to 0.5 ns at
the top, since the wire from the west partition to the pins at the centre is about 2.5 ns.

Trees
-----

=====  ==============================================  =====================  =====================  ================
Trial  Tree                                            clk_core, top sinks    clk_meas, top sinks    Partition pins
=====  ==============================================  =====================  =====================  ================
A      tree builder from the unit, gated branches      0.45 to 6.74 ns        3.50 to 8.70 ns        3.77 to 3.88 ns
       padded, trunks of sg13g2_buf_8 every 500 um
B      as A, trunks of sg13g2_buf_16 every 1,000 um,   0.45 to 6.41 ns        3.05 to 8.26 ns        3.42 to 3.47 ns
       no branch padding
C      taps beside each partition on the trunks        0.45 to 4.72 ns        3.29 to 11.89 ns       3.35 to 3.47 ns
D      as C, a gate copy for each tap region           0.45 to 4.71 ns        3.36 to 5.58 ns        3.35 to 3.47 ns
=====  ==============================================  =====================  =====================  ================

The registers at 0.45 ns are the dividers and the root reset synchronizer, which the clock unit
clocks ahead of the trees by design. In A and B the tree builder ran from the unit at the centre
over the whole 8 mm strip, and reached the distribution banks at its ends 1.7 ns after the
registers in the middle (``u_bank3.smp_*`` at 6.3 ns). In C every register hangs on the tap
nearest to it, but the register file's clock gates drive registers all along the strip, and
their gated trees reached some 7 ns late through unbuffered runs::

    clkbuf_leaf_1_clk_meas_tap_u_corr3_out/X (sg13g2_buf_8)     2.11   29.97
    u_engine.u_datapath.u_multiplier.u_gate.u_gate/GCLK          0.27   30.24
    ...
    u_engine.u_datapath.product[21]_reg/CLK                      1.95   34.35

Trial D gives a gate whose registers lie in several tap regions a copy for each region, with
the same enables (69 copies on clk_meas), and the flow keeps it. The partitions' pins come at
3.35 to 3.47 ns in every trial, against the plan's 2.4 ns, because the placed abstract carries
the partition's unbuffered clock nets as pin capacitance: its clk_core pin loads the last trunk
buffer with every flop of the partition, and balancing the two pins put up to six buffers in
front of it. The routed abstract has a tree behind each pin. The routed top's figures are in
``sqm_top_route_1``.
