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

The pin arrivals of ``sqm_top_route_7`` in the table are the flow's, on placement's wires after
the pins were balanced; those of ``sqm_top_route_5`` are routed and extracted, from the clock
targets check on ``signoff_5``, so the two columns are not measured alike.

Routed
------

Detailed routing took 2,316 s with 11 threads and ended with no violation and no antenna net. The
hold ECO at the fast corner found -0.041 ns on 4 clk_meas endpoints and repaired them to
+0.043 ns on the extracted wires, but its detailed route of the whole block from the guides was
stopped, so that the final database could be written in the session, from the routed database as
it was. The final stage's figures, with the flow's own extraction at 1.12 and 0.88 times the
nominal capacitance::

    6_final slow  clk_core   setup WNS   0.062   hold WNS   0.447
    6_final slow  clk_meas   setup WNS   1.726   hold WNS   0.007
    6_final fast  clk_meas   hold WNS  -0.041 (4 endpoints, from the fast-corner session of the ECO)

The flow reports no slew, capacitance or fanout violator, and the final utilization is 74% with
the partitions as macros. The final stage of this run predates the connectivity check of commit
7482ed1, so no open-net check ran on it.

The partition pins' arrivals on the extracted wires, slow corner:

=========  ==============  ==============
Partition  clk_core (ns)   clk_meas (ns)
=========  ==============  ==============
u_corr0    2.332           2.976
u_corr1    2.382           2.980
u_corr2    2.481           2.965
u_corr3    2.474           3.010
=========  ==============  ==============

The two pins of each partition, balanced to 0.10 ns on placement's wires, came out of routing 0.48
to 0.64 ns apart, the clk_meas trunk 0.4 ns later than on placement's wires and the clk_core trunk
0.2 ns earlier. That is review row K1: the router chooses the trunks' layers, and nothing balances
the pins after routing. With the partition's own latest sinks of ``sqm_corr_route_4`` (2.054 ns
for clk_core, 2.198 ns for clk_meas), the insertion from the top's pin comes to about 4.54 ns for
clk_core and 5.21 ns for clk_meas, against 5.1 ns. These are the flow's figures; neither the
sign-off run of this top nor the clock targets check has run on it.

The trial ``sqm_top_trial_1`` routed cleanly, but its hold ECO at the fast corner (three hold
buffers) left 250 router violations after 64 iterations, shorts and spacing on a few nets next to
the changed ones (``u_engine.u_datapath.cmc[30]``, ``u_align.phase_latched[10]``), and the flow
now stops on that. The ECO of ``sqm_top_route_5`` had ended with none.

Sign-off, first checks
----------------------

A whole sign-off run of this top (``signoff_7``, ``-D build=FOLDER -j 8`` from commit a6995d1)
was started at the end of the session. Its first checks, which were all that had ended when this
record was written (DRC, LVS and the rest had not):

* setup passes at every corner and mode;
* hold misses by 0.022 ns at the fast corner on two scan-data endpoints
  (``epoch_count[14]_reg`` to ``u_engine.u_datapath.divergence_l1[8]_reg/SCD``), by 0.003 ns at the
  typical corner on the same path, and by 0.020 ns in shift mode at the slow corner on a front-end
  input (``fe_l1_q[2]`` to ``u_capture.pin_l1_q[2]_reg``); the ``hrdata`` paths of
  ``sqm_top_route_5`` pass;
* slew, capacitance and fanout pass, the kept feed of ``sqm_top_route_5`` included, so the pending
  row for them is stale;
* parasitics, corners, clocks, constraints, exceptions, power, macros and the gate-level runs
  pass.

The fast-corner hold misses are those that the stopped ECO had repaired on the flow's wires.

The run did not end: the session that started it stopped while DRC, LVS, ``levels``, ``antenna``
and the mutant runs were still going, and every run stopped with it. The checks listed in its log
(``lock`` to ``rtl``, 24 of them) had ended, all passing except ``slack`` (the hold misses above)
and ``electrical``, which failed only because the pending row for the kept feed had nothing under
it. DRC, LVS and ``levels`` of this top are therefore not judged.

Cause of the partition pin offset
---------------------------------

Read again on the final database with the slow corner alone and the extracted wires
(``6_final.odb``, ``6_final.spef``), the clock unit's outputs are 0.40 ns apart: clk_core leaves
its mux at 0.984 ns and clk_meas at 1.388 ns. On the tree stage's database, read the same way
with placement's wires, they are 0.956 and 1.345 ns: the gap was there before routing. The tree
stage ran with the slow and fast corners loaded, and there a divided clock takes a mixed latency
up to its divider; it read all three outputs at 0.90 to 0.93 ns, put its balance buffers on
clk_meas and clk_smp, and balanced the partition pins to 2.53 to 2.61 ns on the same figure.
Along the trunks, routing took another 0.05 to 0.16 ns apart: from the unit to the pins,
clk_core takes 1.21 to 1.35 ns and clk_meas 1.42 to 1.45 ns once routed, and the clk_core
trunk's east side has three buffers where clk_meas has two, since each side's buffer count was
taken from its own end, a few microns apart. Routed, the pins are reached at 2.20 to 2.33 ns
(clk_core) and 2.80 to 2.84 ns (clk_meas). The tree and global route stages of the top now run
with the slow corner alone, both trunks take their buffer counts from the clock pin, and the
global route stage balances the pins again on its wires (commit 86f0bee).
