Top against the new partition trees
====================================

Run ``sqm_top_route_7`` builds the top with ``make sqm_top-gds THREADS=10`` (11 from the
third attempt on) in the build folder of ``sqm_corr_route_4``, against that partition's final
abstract. It carries the top's changes since ``sqm_top_route_5``: delay cells in front of the 32
``hrdata`` registers for shift-mode hold, the root clock net and the partition trunks kept from
timing repair, ``sg13g2_buf_4`` feeds for the kept delay cells, and the GDS merge that takes each
cell's layout once. A trial of the same top changes against the earlier partition's abstract
(``sqm_top_trial_1``, commit dc099d2, in a scratch folder) came before it; it read setup at
-0.163 ns after the tree and -0.036 ns on the global routes.

Attempts
--------

#. Commit 3c91f12: the tree stage stopped when it gave a slow clock sink its own buffer on the
   kept root net, a lockup latch's gate (RSZ-3017). Commit b4dfecc lets that buffer in and keeps
   the net.
#. Commit b4dfecc: timing repair after the tree stopped on ODB-0445 (undo of a
   ``dbTechNonDefaultRule``). Before it stopped, it read setup at -1.798 ns on
   ``u_align.difference_i[3]_reg``. Commit 41000ee builds the tree without a non-default rule,
   which global routing took off anyway.
#. Commit 41000ee: the tree stage ended at -0.677 ns. The path starts at the capture register
   ``u_capture.pin_l5_i[0]_reg``, whose output net is kept for the alignment delay cell it feeds,
   and scan stitching had hung a scan input far away on that net::

       u_capture.pin_l5_i[0]_reg/Q   852 fF   slew 4.384 ns   2.982 ns
       u_capture.u_delay.g_bit[4].u_delay/X                  1.568 ns
       u_align.difference_i[3]_reg/D                    slack -0.634 ns

   Repair may not buffer a kept net. In the trial and in ``sqm_top_route_5`` the repair had met
   such paths only by putting buffers into the root clock and the trunks, which commit b4dfecc
   forbids. Commit 6310dd9 feeds a kept delay cell again after scan stitching wherever its kept
   input net gained a load (17 cells at the top, none in the partition).
#. Commit 6310dd9, the run recorded here.

Figures
-------

=============================================  ====================  ====================
Flow figures, slow corner (ns)                 ``sqm_top_route_5``   ``sqm_top_route_7``
=============================================  ====================  ====================
partition pins, clk_core                       2.568 to 2.859        2.567 to 2.612
partition pins, clk_meas                       2.758 to 3.045        2.579 to 2.586
partitions' flops reached, mean                4.72 (earlier view)   4.367
setup after the tree, clk_core                 -0.184                +0.044
setup on the global routes, clk_core           -0.125                +0.007
hold on the global routes, slow, clk_core      -0.326                +0.093
=============================================  ====================  ====================

The pin arrivals of ``sqm_top_route_7`` are the flow's, on placement's wires after the pins were
balanced; those of ``sqm_top_route_5`` are routed and extracted, from the clock targets check on
``signoff_5``, so the two columns are not measured alike. Detailed routing was
still running when this record was written; its figures, the ECO, and a sign-off run are not in
it.

The trial ``sqm_top_trial_1`` routed cleanly, but its hold ECO at the fast corner (three hold
buffers) left 250 router violations after 64 iterations, shorts and spacing on a few nets next to
the changed ones (``u_engine.u_datapath.cmc[30]``, ``u_align.phase_latched[10]``), and the flow
now stops on that. The ECO of ``sqm_top_route_5`` had ended with none.
