Top to GDS against the partition's final abstract
=================================================

Run ``sqm_top_route_3`` builds the top again from synthesis to GDS with the flow of commit
8d1a08d, this time against the partition's final abstract (``sqm_corr_route_2``'s
``6_final.odb``, as ``make`` takes it by default), in a build folder of its own outside the
checkout. It answers the LVS failure of ``sqm_top_route_2``, which was routed against the
partition's tree-stage abstract, and carries the stitching fix that ends the root scan domain on
a register other than the root reset synchronizer's first stage. Its sign-off check is a partial
run, ``signoff run signoff/sqm_top.toml --only lvs,macros,crossings,slack,clocks,electrical``,
from a checkout of commit 1127315 (output folder ``sqm_top.rebuild``); the other checks were not
run on this layout.

=====================================  ========================  ========================
Item                                   ``sqm_top_route_2``       ``sqm_top_route_3``
=====================================  ========================  ========================
partition abstract routed against      tree stage                final
placed clk_core, ideal                 +0.484 ns                 +0.35 ns
final clk_core setup, slow (flow)      -0.274 ns (1)             +0.058 ns
final hold, slow (flow)                -0.057 ns hclk            +0.086 ns
register taps padded short             two (1.52, 0.16 ns)       one (0.14 ns)
sign-off setup, func, slow             -0.487 ns (1)             -0.081 ns (1)
sign-off hold, func, slow              -0.227 ns (24)            -0.058 ns (7)
sign-off hold, shift, slow             -1.131 ns (86)            -0.547 ns (74)
crossings                              1 item                    pass
macro views                            LEF differs               pass
slew over the limit, slow              39 pins, 5.30 ns          113 pins, 6.73 ns
LVS                                    169 edge faults, 1 short  clean but for the partition
=====================================  ========================  ========================

The one setup miss is the new ``div_sync`` transfer from its tree register to the divider's root
register, which gets the part of a period that the tree's insertion delay leaves. The slew misses
are the diodes beside the partitions' output pins and their nets, as before, now on more pins.

LVS now passes every item but one: no top wire touches the partition and there is no short. The
item still open is the partition's inside, which LVS takes as clean only once the partition's
own run passes::

    OPEN  lvs          12 of 13 items passed, 1155 s
            error inside/sqm_corr: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

DRC, bench, gate-level runs, equivalence and the other checks were not run on this layout, and
it has no whole sign-off run.
