Clock rework, third version: trials on the layouts of signoff_13
================================================================

``signoff_13`` (branch ``clock-rework``, commit 4bc6595) left four causes that these trials
address, each read on that run's build:

- The top's fast ECO pass timed the layout with the routed stage's parasitics after the slow pass
  had split four clock trunks for the pin balance; the split nets kept their old parasitics and the
  new ones had none. The pass read +0.023 ns of hold, sign-off -0.017 ns into the address of a
  history SRAM. The final stage's own extraction gives sign-off's figure on that path
  (-0.0175 ns with either SPEF, read in OpenROAD on the final database).
- The pin balance's ``sg13g2_buf_1`` in front of a last trunk buffer took over the end of the
  trunk's long wire and drove a ``sg13g2_buf_16`` with a slow edge: its step came to 0.05 to
  0.31 ns against the 0.13 ns counted, and the pins ended 2.641 to 2.875 ns (clk_core of
  ``u_corr1`` and ``u_corr2``).
- The top's own registers were placed in the partitions' window on the placement's wires; once
  routed, 302 clk_core and 835 clk_meas registers of the top came earlier than 4.468 ns, against
  partition flops up to 4.992 ns (slow corner, read with the flat session of the clock targets
  check on that run's sign-off views).
- The NCO load's 32 clk_core clock gates sit above their branches' root and leaf buffers, so their
  clock pins came 0.61 to 0.79 ns before the clk_meas registers that launch their enables: all 32
  rows that the crossing report misses inside the partition, and the flat setup miss of
  -0.189 ns, where the clk_core pin's driving cell in the partition's constraints (0.10 ns, which
  the hierarchy does not have) and a pin offset of 0.124 ns added to the top's share.

Top ECO passes, on ``5_2_route.odb`` of ``signoff_13`` with its partition views, in scratch build
folders at 8, 6 and 3 threads. Pin and register arrivals are read in the next pass's session on the
extraction of the database before it, the figures that sign-off gave within 0.01 ns for the pins of
``signoff_13``.

=====  ==========================================================  =====================================
Trial  Change                                                      Result
=====  ==========================================================  =====================================
T1     ``sg13g2_buf_8`` between the last trunk buffer and each     pins 2.661 to 2.746 ns, each pair
       early pin, measured at the pin after each (one buffer on    within 0.077 ns (2.542 to 2.687 ns
       five pins)                                                  before); 10 nets routed again
T2     the early registers of the top delayed at their own net,    575 buffers, 853 changed nets; the
       each net's registers a chain of ``sg13g2_buf_1`` to         held route of 1,269 nets was stopped
       ``sg13g2_buf_4``                                            before it finished
T3     the same registers delayed in front of the highest buffer   76 groups (73 behind a buffer or gate),
       or clock gate whose registers are all early                 179 buffers, 225 changed nets; hold
                                                                   -0.161 ns after the delays, +0.041 ns
                                                                   after repair; the route left one
                                                                   violation after four trials, none
                                                                   after six
=====  ==========================================================  =====================================

After T3, on the next extraction: clk_core registers of the top 4.400 to 4.703 ns (4.273 to
4.698 before), clk_meas 4.378 to 4.948 ns (4.050 to 4.941), clk_smp 4.840 to 4.982 ns, hclk 4.980
to 5.339 ns (4.769 to 5.377), against the partitions' latest flop at 4.868 ns. 18 groups stayed
under the window of 0.40 ns, most by less than one buffer's step. The fast pass after it found
hold at -0.120 ns and repaired it to +0.030 ns on 180 nets.

Partition tree stage, on ``3_place.odb`` of ``signoff_13`` with the constraints of this version,
at 4 threads, slow corner on the placement's wires:

=====================================  =======  ======================  ==========================
NCO load gates moved to the leaves     Copies   Registers given a       clk_core tree
                                                buffer of their own
=====================================  =======  ======================  ==========================
none (signoff_13)                      32       none                    1.871 to 2.088 ns
eight registers a copy                 216      700 over 2.1 ns         max 2.291 ns
four registers a copy                  240      611 over 2.1 ns         max 2.291 ns
two, nearest in x                      464      16, 2.19 to 2.27 ns     max 2.109 ns
two within 15 um, else one             739      none                    1.720 to 1.931 ns
=====================================  =======  ======================  ==========================

A ``sg13g2_slgcp_1`` driving more than about 20 fF has an edge over the sinks' limit of 0.15 ns,
and the tree stage then gives each register a ``sg13g2_buf_8`` of its own. With the last setting
the copies' clock pins reach 1.680 to 1.856 ns and the registers that launch their enables 1.949
to 2.057 ns, so the widest crossing there is about 0.38 ns at this stage (0.61 to 0.79 ns once
routed in ``signoff_13``).

Branch ``clock-rework`` holds all of this at commit bb0609f, with each ECO pass extracted in a
session of its own before the next, and was built end to end as ``signoff_14``.
