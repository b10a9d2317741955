Release layouts built again on a new machine
============================================

The build folder of the release run ``signoff_10`` did not survive a change of machine, so the
release layouts were built again for the hand-off. Commit d5b40f5 carries the flow, constraints
and RTL of the release commit 95592f3 unchanged (the commits between them touch documents, run
records and ``signoff/pending`` only). The partition's stages through global routing ran first,
as ``make sqm_corr-global_route THREADS=12`` (754 s), and ``make signoff`` then took the rest from
the same build folder with its pinned thread counts, on 15 cores and 48 GiB.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds               1,911 s     passed (detailed route 1,323 s, ECO 463 s)
sqm_corr-abstract          71 s        passed
sqm_top-gds                1,708 s     passed, beside the partition's sign-off
sqm_corr (sign-off)        2,047 s     **SIGNOFF PASS**, 29 checks passed
check-divider-phase        189 s       passed (RTL and the final netlist)
check-scan-shift           148 s       passed
check-reset-x              51 s        passed
check-floorplan            5 s         passed
sqm_top (sign-off)         699 s       **SIGNOFF PASS**, 30 checks passed
check-crossings            140 s       failed: 4 of 6 sessions, all at the slow corner
check-flat-timing          414 s       failed: functional mode at the slow corner
check-clock-targets        303 s       failed at the slow corner
=========================  ==========  ============================================================

``make signoff`` took 5,606 s (``9 passed, 0 open, 3 failed``). Every sign-off figure equals that
of ``signoff_10``: partition setup +0.140 ns and hold +0.059 ns, power 80.6 mW; top setup
+0.117 ns and hold +0.037 ns, power 334.3 mW. The own checks miss by the same figures (flat
setup -0.241 ns, skew within clk_core 0.704 ns and within clk_meas 1.357 ns, flat crossing skew
0.847 ns). The consoles are in ``runs/signoff/``, named with this run.

Hand-off
--------

``make handoff HANDOFF_RUN=signoff_11`` wrote 87 files and their manifest in 144 s, and
``make check-handoff`` read each back in 80 s: 172 checks passed, 0 failed. A copy of the
hand-off whose ``sqm_top_func_fast.lib`` was cut to half its length failed as it should::

    FAIL: sqm_top/sqm_top_func_fast.lib: checksum differs from the manifest
    FAIL: build/handoff_damaged/sqm_top/sqm_top_func_fast.lib: 2 warnings or errors, the first:
          [ERROR STA-1866] ... line 1505, unterminated string constant
    check-handoff: 166 passed, 4 failed

Clock trees read on this build
------------------------------

The release's clock misses were traced on this build, at the slow corner:

- The partition's west SRAM reaches its clock pin 0.25 ns after the east one (2.441 against
  2.196 ns on placement wires after the tree stage), because its slow-edge buffer was placed at
  the macro's origin and drives 0.08 pF of wire to the pin. Its read data into clk_core
  registers gave the partition's crossing skew of 0.736 ns.
- Two clk_meas registers of the partition hang on upper-level tree buffers and arrive 0.2 ns
  early (``read_tap[1]`` of integration 0 at 1.865 ns), and 52 clk_core dump registers arrive
  before 2.0 ns against a latest of 2.19 ns. The flat setup miss is the dump toggle of ``u_corr2``
  into such an integration register.
- The top's own clk_meas registers spread from 4.28 to 5.79 ns after the tree stage: each tap is
  padded to the partitions' flops on its mean, and the engine's large gated branches and their
  slow-edge buffers arrive up to 0.8 ns after the rest.
- The partition's clock pins, balanced within 0.055 ns on the global route, came out up to
  0.43 ns apart once routed and extracted (``u_corr2``: clk_core 3.092 ns, clk_meas 2.666 ns).
- The clock gates of the NCO load capture ``stage_slot`` (clk_meas, among the latest of its
  tree) on their clk_core clock pin, which leads its registers by the gate and its branch; that
  pair sets the flat crossing skew of 0.847 ns.

The fixes for the first three went into commit f89593f and its run ``signoff_12``.
