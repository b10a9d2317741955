Top: partition clock pins balanced on the extracted wires
=========================================================

The release top balances the partitions' eight clock pins on the global route's wires, and the
pins end up to 0.43 ns apart once routed and extracted (``signoff_11``). These trials balanced
them in the top's ECO instead, on the extraction of the routed database, at the slow corner. Each
ran the global route, detailed route, extraction, ECO and final stages of the top from the tree
database of ``signoff_11``, against that run's partition views, with no pin balance on the global
route, in a scratch build folder at 4 and 8 threads. Pin arrivals are read on the final stage's
slow extraction, which gave the pins of ``signoff_11`` within 0.04 ns of its sign-off (a little earlier).

Before the ECO the pins stood as routed: clk_core 2.736 to 2.867 ns, clk_meas 2.547 to 2.678 ns.

=====  ===============================================================  ==============  ==============
Trial  Delay buffers                                                    Pins, final     Widest pair
                                                                        (ns)            (ns)
=====  ===============================================================  ==============  ==============
A      ``sg13g2_buf_1`` in front of the early pin's last trunk buffer,  2.763 to 2.976  0.167
       as many as the gap holds 0.13 ns steps (10 buffers)
B      ``sg13g2_buf_1`` on the pin's own net, counted the same way      2.748 to 3.177  0.417
C      ``sg13g2_buf_4`` on the pin's own net, each measured after it    not finished
       is put in
=====  ===============================================================  ==============  ==============

Trial A left the eight pins 0.21 ns apart, against 0.43 ns in ``signoff_11``, and every
partition's pair within 0.167 ns (0.426 before). Its insertion in front of the last trunk buffer
changes the trunk net that two partitions share, and the new route of that net moved the other
partition's clk_core pin by -0.09 ns, which no count from the gap foresees. Trial B kept to the
pin's own net (its buffers placed on the partition's side and moved out by legalization), but a partition's clk_core pin carries about 0.1 pF (its clock port feeds the
partition's root delay chain over a long wire, against 0.008 pF on clk_meas), so one
``sg13g2_buf_1`` there cost 0.42 ns instead of 0.13. Trial C stopped twice: measured inside the
incremental global route, the timer's estimate failed on the new nets (GRT-0703); measured
before it, the pins read 1.89 to 1.93 ns after each insertion, so four buffers went on six pins
and the hold repair ran out of buffers (RSZ-0060). It was stopped there.

Branch ``clock-rework`` holds trial A's balance (commit 4bc6595), with a hold repair at the slow
corner in the same pass; that commit has not been run. A balance that counts on the shared
trunk nets would take a second extraction after the first round, or buffers sized to the pin.
