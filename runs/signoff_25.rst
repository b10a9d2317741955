Release 2.4: the top with the mended AHB crossing, laid out again
=================================================================

``signoff_25`` is ``make signoff PARTITION_SIGNOFF_JOBS=8`` of commit 945dfd2, in the build folder
of ``signoff_24``. Commit 945dfd2 changes the top's clock stage alone: the registers that launch
into the registers on clk_core's root hang on a clock tap of their own beside the clock unit. The
RTL is that of ``signoff_24`` (the mended AHB crossing of commit 2c44453). **Both levels give
SIGNOFF PASS**, and 11 of the 12 steps pass; the clock targets fail on the skew within clk_core
alone, by design, as in every release (``signoff/pending``). The run is release 2.4.

What the run found up to date, by the content of its inputs:

- the partition's whole build, made in ``signoff_20`` from commit e34caaa;
- the top's stages from synthesis to placement, made in ``signoff_24`` from the same RTL, flow
  and constraints;
- the top's clock tree, hold and global route stages, made by ``make sqm_top-global_route
  THREADS=10`` from the files of commit 945dfd2 just before it was committed, to judge the
  change at global route.

The run itself made the top's detailed route and every stage after it, then ran the sign-off
command at both levels and every own check. No ``make signoff`` of this commit from an empty
build folder has been run.

=============================  ==========  ====================================================
Step                           Wall time   Result
=============================  ==========  ====================================================
``sqm_corr-gds``, abstract     2 s         up to date
``sqm_top-gds``                9,992 s     synthesis to global route up to date; detailed
                                           route 1,341 s, extract 35 s, ECO 8,047 s, clock
                                           stage 197 s (4 nodes moved), fix stage 289 s,
                                           final 71 s, GDS 8 s, at 10 threads
``sqm_corr`` sign-off          2,550 s     **SIGNOFF PASS**, 29 checks, beside the top's build
``sqm_top`` sign-off           719 s       **SIGNOFF PASS**, 30 checks
simulations and floorplan      376 s       passed: divider phase, scan shift, four-state
                                           reset, floorplan
check-crossings                143 s       **passed**: 21,506 rows met in 6 sessions
check-flat-timing              436 s       **passed**: func slow setup +0.153 ns, func fast
                                           hold +0.033 ns, shift hold +0.183 ns slow and
                                           +0.033 ns fast
check-clock-targets            317 s       **failed** on clk_core alone: 4.285 ns slow,
                                           1.867 ns fast; clk_meas 0.529 ns slow, met
total                          11,609 s    11 passed, 0 open, 1 failed
=============================  ==========  ====================================================

The change
----------

In ``signoff_24`` the div_sync port register (``u_clock_reset.u_divider.sync_port_reg``) and the
register whose scan output enters the restart counter (``u_align.rate_active[13]_reg``) sat about
1,000 um from the clock unit, which lies midway between the clk_core taps of u_corr1 and u_corr2.
Each register of the top hangs on the tap nearest to it east to west, and the tree builder
reached these two alone at the far end of a 0.43 pF branch of u_corr1's tap, behind slew
buffers, at 5.245 and 5.333 ns. Their paths end on registers of the root, which capture at about
0.5 ns, one tree insertion delay ahead of the tree, so they missed setup by 0.205 and 0.049 ns.

``build_register_taps`` (``flow/sqm_top/clock.tcl``) now finds the registers whose outputs reach
a data or scan input of a root register (``root_launchers``: here these two) and hangs them on a
tap of their own, ``clk_core_tap_root_launchers``, fed from the clock unit's clk_core output and
padded to the partitions' flops like the other taps. On a tap fed straight from the unit the
first pad gained only 0.08 ns, and the batch of 35 that the padding then took left the two
registers 1.525 ns past the target in a first trial on the placement of ``signoff_24``;
``pad_tree_root`` now takes back pads past the target, which left 24 pads and the two registers'
mean 0.045 ns past 4.575 ns on the placement's wires. The other taps' padding is unchanged.

==========================================  ==================  ==================
Path, func mode, slow corner                ``signoff_24``      ``signoff_25``
==========================================  ==================  ==================
top, clk_core setup at global route         -0.249 ns           +0.019 ns
top, worst setup after detailed route       -0.21 ns            +0.19 ns
(the ECO's first timing pass)
``sync_port_reg`` to ``sync_sample_reg``    -0.205 ns, launch   +0.192 ns, launch
                                            clock 5.245 ns      clock 4.819 ns
``rate_active[13]_reg`` to                  -0.049 ns           not among the 30
``restart_age[1]_reg/SCD``                                      worst paths
(+0.322 ns is the worst path into           --                  +0.322 ns, from
``rate_active[13]_reg``)                                        ``smp_toggle_reg``
==========================================  ==================  ==================

The launch clock times include the late derate. The ``signoff_24`` global route figure is from
that run's stage log, and ``signoff_25``'s from the stage made before the run.

The sign-off command
--------------------

Partition: 29 checks passed, worst setup +0.072 ns (slow) and hold +0.047 ns (fast), bench 15 of
15 items (the runs took 42.8 s), gate-level runs 22 of 22, mutants 29 of 30 and 18 of 20
(survivors #5, #96, #105), DRC and LVS pass, IR drop 0.116%, power 88.6 mW. The partition's
layout is that of ``signoff_20``.

Top: 30 checks passed, with the partition as a Liberty view::

    slack     setup +0.192 ns func slow (sync_port_reg to sync_sample_reg),
              hold +0.033 ns func fast; shift hold +0.033 ns fast
    bench     17 of 17 items, the runs took 44.1 s; gatesim 24 of 24 (op 34 of reset_core
              passes on the RTL and the final netlists)
    coverage  lines 98.9%, branches 97.8%; mutants 28 of 30 and 20 of 20 (survivors #20, #21)
    clocks    19 of 19; clock pin slew at most 110 ps (typical corner)
    power     367.8 mW (typical corner, workload run); IR drop 0.180% VDD, 0.153% VSS
    drc, lvs, antenna, routing: pass; cell area 458,864 um2, wire 4,353,523 um

The bench's note that its runs took over 40 s in all (44.1 s top, 42.8 s partition) stands at
both levels; the runs shared the machine with the other level's work.

Clocks
------

=====================================  ===========  ===========  ===========
Top, slow corner unless noted          signoff_23   signoff_24   signoff_25
=====================================  ===========  ===========  ===========
skew within clk_meas                   0.583        0.457        0.529
clk_meas insertion, partition flops    4.803        5.088        4.829
and SRAMs
clk_core insertion, partition flops    4.732        5.066        4.758
and SRAMs
skew within clk_core                   4.256        4.596        4.285
skew within clk_core, fast             1.919        --           1.867
skew within clk_core, tree sinks       0.429        0.469        0.389
alone
flat crossing skew, clk_meas           0.489        0.467        0.462
sign-off setup, func slow              +0.334       -0.205       +0.192
sign-off hold, func fast               +0.030       +0.033       +0.033
=====================================  ===========  ===========  ===========

The skew within clk_meas meets the target by 0.071 ns; the clock stage moved four clk_meas nodes
of the engine's history registers (5.045 ns) one level up. The skew within clk_core misses as in
every run, by the 11 root registers, which are reached at 0.474 to 0.507 ns.

Hand-off and integration figures
--------------------------------

``make handoff HANDOFF_RUN=signoff_25`` in a clean checkout of commit 945dfd2 wrote 87 files
(manifest: commit 945dfd2, tree clean). A first hand-off from the same checkout recorded the tree
as ``dirty``, because the sign-off command's ``--record`` had written ``runs/signoff.csv`` there;
that file was set aside and the hand-off made again. ``make check-handoff`` read the views back
(figure in the README). ``make measure-integration MEASURE_RUN=signoff_25`` measured 311 figures
and passed; the integration notes carry them.

The ECO stage
-------------

The ECO took 8,047 s against 12,959 s in ``signoff_24``. The first trial route of its second
pass named 346 violations and 611 held nets, and the trials after it 60, 20, 5, 2 and none; the
trials were not timed one by one, so whether the long single-worker router iterations of
``signoff_24`` came back in a shorter form was not looked into.
