ECO repair and route: trials on the layouts of signoff_15
=========================================================

``signoff_15`` (branch ``clock-rework``, commit e744369) left three causes that these trials
address, each read on that run's build folder:

- The partition missed setup by 0.056 ns at sign-off (flow's final stage: -0.263 ns) on a
  correlator register, ``high_select[3]_reg``, a ``sg13g2_sdfrbpq_1`` that drove 0.223 pF with a
  1.39 ns edge. No stage could size it: both scan registers, ``sg13g2_sdfrbpq_1`` and
  ``sg13g2_sdfrbpq_2``, stood in the cells that synthesis and every repair must not pick, so that
  synthesis maps plain registers and the scan stage swaps them. The flow's path and sign-off's
  path are the same cells; the flow's extraction reads the data path 0.185 ns slower.
- The top's ECO stopped in its first functional fast hold pass: the route of 84 changed nets
  left two shorts between a released net, ``net11225``, and the state SRAM's edge after eight
  trials, with no held net named in them, and the route after the trials left one Metal2 spacing
  violation between ``net11225`` and ``net426``, the tie cell's net on the next pin of that SRAM.
  ``net426`` had stayed held through every trial.
- The first functional pass's setup sizing found -0.006 ns on the shift path from the core reset
  synchronizer's second stage into the first root register's scan input, and could not repair it:
  the tree stage places the root registers under the clock pin, and the synchronizer, left where
  placement put it beside them, then reached them through 0.27 pF of buffered wire (the same
  synchronizer's path into the divider missed by 0.010 ns in ``signoff_14``).

Changes (branch ``clock-rework``, commits 5c51427, b1177c6 and 1397ff5):

- Repair from placement on may pick ``sg13g2_sdfrbpq_2``; synthesis still may not.
- The ECO route's trials release, beside the held nets that a violation names, the held nets on
  the pins of an instance that a violation names, within 2 um of its marker, and, for a violation
  that names routed nets alone, the held nets on the pins of the cells within 2 um of it.
- Violations that the route leaves after its trials are routed again in sessions of their own,
  up to three rounds, each on the database of the round before: the nets of the ECO that they
  name on their guides, every other net that they name or that the rule above frees on boxes
  around its pins, and every other wire held. The round that leaves none checks open nets and
  antennas and writes the pass's database.
- The tree stage places the register whose shift path enters the root registers with them under
  the clock pin.

Partition ECO and final stage, on ``5_2_route.odb`` of ``signoff_15`` with that run's parasitics,
at 4 threads in a scratch build folder (commit 5c51427 with the route rule for routed nets alone,
as landed in 1397ff5):

==========================================  ==============================================
Step                                        Result
==========================================  ==============================================
ECO sizing, on the extracted wires          setup -0.238 -> +0.052 ns, hold +0.047 ns (was
                                            -0.058 ns with the scan registers kept)
changed nets                                46; 6 registers sized to ``sg13g2_sdfrbpq_2``
trial routes                                56, 11, 2, 1 violations; 36 held nets released
route after the trials                      82 nets, 1,177 s, 1 violation (a Metal2 spacing
                                            of ``net21312`` with itself) from the 4th
                                            iteration to the last
route of the left violation, round 1        8 nets (``net21312`` and 7 nets on the pins of
                                            the cells beside it), 50 s, 0 violations;
                                            open nets 0 of 89; antennas 0
final stage, slow corner                    setup clk_core +0.188 ns, clk_meas +0.025 ns;
                                            hold +0.190 / +0.163 ns
final stage, fast corner                    hold clk_core +0.047 ns, clk_meas +0.057 ns
==========================================  ==============================================

Sign-off was not run on this layout: its placement is that of ``signoff_15``, which the next
whole run does not keep, since the placement's repair may now size scan registers too.

Top ECO, the failing pass alone (functional, fast corner) on ``5_3_eco_3.odb`` of
``signoff_15`` and its extraction, at 8 threads (commit 5c51427): hold -0.099 -> +0.032 ns on
the extracted wires, 84 changed nets; trials 63, 11, 7, 5 and 0 violations, 50 held nets
released, ``net426`` among them; the route of 134 nets after the trials took 466 s and left no
violation; open nets 0 of 134; one antenna violation, which the antenna pass that follows in the
stage repairs. The later passes were not run on this layout.

The tree stage of the top with commit b1177c6 on ``3_place.odb`` of ``signoff_15`` moved
``u_clock_reset.u_core_reset.second_stage_reg`` with the 22 cells of the clock unit; the routed
effect of that move is read in the next whole run.
