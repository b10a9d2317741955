Top to GDS, second pass
=======================

Run ``sqm_top_route_2`` builds the top of commit e1552fc's RTL (the frozen RTL with the
``div_sync`` port register) to GDS with ``make sqm_top-final THREADS=4`` and then
``make sqm_top-gds``. The flow is that of commit 8d5da3e. It was placed, its trees built and it
was routed against the partition's abstract from the tree stage of ``sqm_corr_route_2``
(``ABSTRACT_SOURCE=4_cts.odb``, the partition's final outline and pins). The ECO and final stages
read the partition's final views, and the GDS merges the partition's final GDS.

==============================  ==========================  ==========================
Item                            ``sqm_top_route_1``         ``sqm_top_route_2``
==============================  ==========================  ==========================
die                             8,089.44 x 1,496.88 um      7,876.32 x 1,470.42 um
placed clk_core, ideal          +0.116 ns                   +0.484 ns
placed clk_smp, ideal           -0.870 ns (scan path)       +1.380 ns
placed clk_meas, ideal          +1.855 ns                   +2.326 ns
final clk_core, slow            -3.142 ns                   -0.274 ns (1)
final clk_smp, slow             -1.366 ns                   +1.693 ns
final clk_meas, slow            +1.638 ns                   +1.385 ns
router violations               0                           0
antenna nets after routing      0                           0
==============================  ==========================  ==========================

Final figures are from ``reports/6_final.corners.txt`` (slow and fast corners in one session,
with the extracted SPEF). The fast corner's hold figures of the divided clocks in that report
(clk_meas -0.742 ns) carry the slow corner's latency up to the divider and are left to sign-off,
which reads one corner at a time.

Changes
-------

* The registers on clk_core's root (10 of them: dividers, root reset synchronizer, the divider's
  ``div_sync`` register) form a scan domain of their own, entered from the nearest tree register
  and left through a lockup latch. Stitched among tree registers, their func-mode scan paths had
  taken about 4 ns of hold delay cells on nets that the divider reads.
* Domains are joined nearest end to start, and each lockup latch is placed at the register it
  feeds. A latch placed at its launching register had a 2,000 um scan path to clk_smp
  (-0.870 ns placed); a placement trial with the domains joined nearest but the latch at the
  launch still missed by 0.49 ns.
* ``scan_en``: the 555 repair buffers that placement strung along the strip are taken out at the
  tree stage, each partition pin gets a buffer beside it and each 600 um area of scan flops one
  buffer, and repair buffers the nets below. On the placement of ``sqm_top_route_1`` this took
  ``scan_en`` to ``u_corr0/scan_en`` in 4.7 ns in place of 31.2 ns.
* hclk is padded to the family's mean arrival at the partitions' flops (21 buffers), for shift
  mode, where every root carries scan_clk.
* Clock nets over the fanout limit of 8 are split by position (the hclk root, two result port
  gates, one band register gate).
* Hold is repaired to 0.12 ns at the fast corner (was 0.05).
* Global routing is followed by an incremental round of repair on the routed wires. Balancing the
  partitions' clock pins again in that round stopped the repair with ``EST-0104`` (inconsistent
  parasitics state) twice, so the pins stay as the tree stage balanced them.

Clock trees
-----------

At the tree stage the partitions' clk_core and clk_meas pins came out 0.05 to 0.10 ns apart at the
slow corner, on placement's estimate::

    u_corr0: clk_core pin at 2.401 ns, clk_meas pin at 2.347 ns
    u_corr3: clk_core pin at 2.452 ns, clk_meas pin at 2.355 ns

Two of the clk_core register taps stopped padding after one buffer, since the first buffer moved
their sinks' mean latency by nothing measurable::

    Padded clk_core at clk_core_tap_u_corr0/A with 1 buffers; its sinks' mean latency is 1.524 ns short of 4.545 ns
    Padded clk_core at clk_core_tap_u_corr3/A with 1 buffers; its sinks' mean latency is 0.158 ns short of 4.545 ns

The top's own clk_core registers beside ``u_corr0`` are therefore clocked about 1.5 ns early,
which shows in the final report's clk_core skew. The padding loop must keep adding buffers when
a step reads zero; this is open.

Routing
-------

Global routing had no overflow (5.25% of the resources used). Detailed routing reached 0
violations, then three rounds of antenna repair (100, 8, then 1 net) left no net over the rule.

Setup
-----

One clk_core endpoint misses at the slow corner, the epoch mark from the sample capture register
to the aligner::

    clk_core    -0.274     1  u_align.l1_newest_epoch     from u_capture.pin_epoch_reg/Q
