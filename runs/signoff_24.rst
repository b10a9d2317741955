The top with the mended AHB crossing: make signoff
==================================================

``signoff_24`` is ``make signoff PARTITION_SIGNOFF_JOBS=8`` of commit 37b711b, which holds the
mended AHB crossing of commit 2c44453 (``meas_up`` and ``bus_ready``), in the build folder of
``signoff_23``. The partition's whole build was up to date by content (made from commit e34caaa
in ``signoff_20``). The top was built again from synthesis, since its RTL changed, and the
sign-off command ran on both levels, then every own check. The run took 16,620 s and ended with
9 steps passed and 3 failed. **The partition signs off; the top does not**: it misses setup at
the slow corner by 0.205 ns on two paths into the dividers' root registers, and one crossing
entry of its configuration no longer matches the netlist. The top of release 2.3 therefore
stands, and the mended top is not released.

A first start of this run at commit 2c44453 was stopped after six minutes, in the top's clock
tree synthesis: the four-state reset check read ID too early for the longer handshake after
reset, and commit b426cb7 mended it before the run was started again at 37b711b. The top's
stages up to its placement, which had finished, were taken up to date from that start.

=============================  ==========  ====================================================
Step                           Wall time   Result
=============================  ==========  ====================================================
``sqm_corr-gds``, abstract     2 s         up to date
``sqm_top-gds``                15,098 s    synthesis to placement up to date from the first
                                           start; CTS 212 s, hold 250 s, global route 55 s,
                                           detailed route 1,337 s, ECO 12,959 s, clock stage
                                           35 s (nothing to move), fix stage 152 s, final
                                           55 s, GDS 8 s, at 10 threads
``sqm_corr`` sign-off          2,340 s     **SIGNOFF PASS**, 29 checks, beside the top's build
``sqm_top`` sign-off           654 s       **SIGNOFF FAIL**, 28 checks passed, failed:
                                           crossings and slack
simulations and floorplan      358 s       passed: divider phase, scan shift, four-state
                                           reset, floorplan
check-crossings                124 s       **passed**
check-flat-timing              420 s       **failed**: func slow setup -0.205 ns on 2
                                           endpoints; func fast hold +0.033 ns, shift hold
                                           +0.237 ns slow and +0.032 ns fast
check-clock-targets            322 s       **failed** on clk_core alone: 4.596 ns slow;
                                           clk_meas 0.457 ns slow, met
=============================  ==========  ====================================================

The top's sign-off
------------------

Every function check passed on the mended RTL and the final netlists: bench 17 of 17 items
(the top's twelve runs took 33.0 s), gate-level runs 24 of 24, coverage 98.9% of lines and 97.8%
of branches, mutants 28 of 30 and 20 of 20 with the survivors #20 and #21 of ``signoff_23``. So
the case of the short ``rst_n`` pulse (op 34 in ``reset_core``) passes on the RTL and on the
final netlists of this top. DRC, LVS, antennas, IR drop (0.158%), power (367.6 mW), electrical
and clock checks passed. Two checks failed::

    FAIL  crossings    6 of 8 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: meas_ready_reg (clk_core) to
          u_ahb_slave.u_level_sync.first_stage[0]_reg (hclk)
        fail synchroniser/request_toggle: meas_ready: matches no crossing that an earlier entry
          has not taken
    FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.20548 ns (at least 0),
          u_clock_reset.u_divider.sync_port_reg/Q to u_clock_reset.u_divider.sync_sample_reg/D;
          2 of 7734 endpoints miss, by 0.2545 ns in all

The crossing is the intended one: the clk_meas half's ready level, synchronized into hclk. The
level's synchronizer in ``sqm_command`` now resets to 1, so synthesis keeps its complement in
``meas_ready_reg``, whose output net has no name of its own, and the entry ``meas_ready`` of the
configuration matched nothing. Commit 4bae2ca names the register instead. The crossings check
alone, run on this layout with that configuration, is recorded below.

The setup misses are paths from registers of clk_core's tree into the registers on its root,
which capture at 0.5 ns, so such a path has the period less the tree's insertion delay for its
clock-to-output and wire. The two launching registers sit alone behind sink buffers at the far
end of a long net of u_corr1's clk_core tap (``clkbuf_3_7_0_clk_core_tap_u_corr1_out``,
sg13g2_buf_16, 430 fF), whose poor slew there gives the sink buffers 0.385 and 0.473 ns:

==========================================  ===========================  =========
Path                                        Launch clock pin             Slack
==========================================  ===========================  =========
div_sync's port register to its sampler     5.245 ns, behind sink        -0.205 ns
(``sync_port_reg`` to ``sync_sample_reg``)  buffer 5315774
rate register of the aligner to the         5.333 ns, behind sink        -0.049 ns
restart counter's scan input                buffer 3215753
(``u_align.rate_active[13]_reg`` to
``restart_age[1]_reg/SCD``)
==========================================  ===========================  =========

The first is a functional path; the second is a link of scan chain, timed in func mode like
every scan input. At global route both already missed (-0.249 and -0.078 ns), and the ECO's
sizing left the first at -0.229 ns. In ``signoff_23`` the top met setup by +0.334 ns, so the
placement of this build put the two registers on that far branch.

Two repairs were tried on copies of this build's ECO database, outside the flow, with the clock
stage extended for failing setup paths (the script was not committed):

- taking each sink buffer out and putting its register on the long net: the worst path came to
  -0.116 ns, and the two clock pins then had 0.315 and 0.274 ns of slew at the typical corner,
  over the 0.15 ns limit, so the final stage stopped;
- moving the sink buffer of ``sync_port_reg`` one level up, onto the net of
  ``clkbuf_1_1_1`` (sg13g2_buf_8): the first path met, but the second came to -0.132 ns, and
  moving its buffer too would take 0.385 ns from the setup of the aligner register's own inputs,
  which have 0.249 ns.

Neither is a repair, so no change to the flow came of them. A repair belongs before routing:
placing the div_sync port register and the registers that feed the root's scan inputs within
reach of the root, or ordering the chains so that no link enters a root register from the far
tree, and clock tree synthesis that keeps them off the long branches.

Clocks
------

=====================================  ===========  ===========
Top, slow corner unless noted          signoff_23   signoff_24
=====================================  ===========  ===========
skew within clk_meas                   0.583        0.457
clk_meas insertion, partition flops    4.803        5.088
and SRAMs
clk_core insertion, partition flops    4.732        5.066
and SRAMs
skew within clk_core                   4.256        4.596
skew within clk_core, tree sinks       0.429        0.469
alone
flat crossing skew, clk_meas           0.489        0.467
sign-off setup, func slow              +0.334       -0.205
sign-off hold, func fast               +0.030       +0.033
top mutants, all / control             28/30 20/20  28/30 20/20
=====================================  ===========  ===========

The skew within clk_meas meets the target by 0.143 ns without any move of the clock stage, and
both insertion delays stay under the 5.1 ns limit (5.088 and 5.066 ns). The skew within clk_core
misses as in every run, by the 11 root registers (``signoff/pending``).

The sign-off record of this run (``--record``) was not taken into ``runs/signoff.csv``, which
keeps that of ``signoff_23``, the run of the released top.

The ECO stage
-------------

The ECO took 12,959 s against 9,431 s in ``signoff_20``. In its second pass, the second trial route of
294 changed nets, with 487 held nets released, spent about 68 and 70 minutes in the router's
fourth and fifth iterations, each time in one worker, on 85 and 83 violations, and ended with 82;
the trials after it took minutes. The released nets are routed on boxes around their pins over every
layer, and some of them span 700 to 1,670 um, which is the likely cause; it was not looked into
further.

Crossings check with the named register
---------------------------------------

``signoff run signoff/sqm_top.toml --only crossings`` of commit 4bae2ca on this layout, with its
own output folder, passed 8 of 8 items in 19 s (``SIGNOFF PARTIAL``, the other checks not run)::

    PASS  crossings    8 of 8 items passed, 19 s
