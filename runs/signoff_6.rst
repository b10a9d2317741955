Whole sign-off run of sqm_corr_route_4
======================================

One whole run of the partition ``sqm_corr_route_4`` in both modes, ``signoff run
signoff/sqm_corr.toml -D build=FOLDER -j 4 --record``, from a checkout of commit 3c91f12, beside
the top's build. DRC was the last check to finish, 5,176 s after the start. The console output is in
``runs/signoff/sqm_corr.route_4.log`` and the figures in ``runs/signoff.csv``. The run read the
pending list of that commit, which still held three rows of ``sqm_corr_route_3``'s ECO, so
routing, parasitics and LVS fail only because nothing fails under those rows any more.

Verdict: FAIL on slack and electrical, and on the three stale rows.

===========================================  ==========================================================
Check                                        Result
===========================================  ==========================================================
slack                                        fail: setup -0.227 ns at the slow corner, 4 of 17,049
                                             endpoints (``measurement[296]_reg`` to ``lti_rdata[40]_reg``,
                                             the flow read -0.293 ns); shift-mode hold -0.015 ns at the
                                             fast corner, 4 endpoints (``nco_data[20]`` to
                                             ``u_nco_load.stage_data[20]_reg``)
electrical                                   fail: fanout 16 against 8 on the first clock buffer of ten
                                             gated correlator branches (``clkbuf_0_...low_clk``), every
                                             corner and mode
routing, parasitics, lvs                     pass on every item but the stale pending rows
drc                                          pass, 3 of 3 items (density not checked)
crossings, clocks, sdc, exceptions,          pass
constrained, corners, grid, ir, antenna,
placement, macros, structure, size
bench, gatesim, rtl, equiv, coverage,        pass: 13 of 13 bench runs, 18 of 18 gate-level runs,
mutants, power                               mutants 28 of 30 and 18 of 20
goals                                        pass: die area 1,902,000 um2 against the goal of 1,902,000
===========================================  ==========================================================

Figures: setup slack -0.227 ns, hold slack -0.015 ns, cell area 1,018,080 um2, wire length
4.30 m, power 79.6 mW, 45,130 timed endpoints, 7 multicycle paths over 196 endpoints.

Causes and fixes
----------------

* Setup: the read-port paths of ``runs/sqm_corr_route_4.rst``. The flow's electrical repair now
  holds data edges to 1.0 ns and repairs hold on the global routes (commit d85b96a), which took
  setup on the global routes of a trial from -0.394 to +0.182 ns on clk_meas. Not routed yet.
* Shift-mode hold: the partition's hold repair ran the functional mode alone. A shift pass follows
  it from commit f0c9279.
* Fanout: with a buffer every 250 um the tree builder put 16 leaf buffers under the first buffer
  of each correlator bank's gate. The partition now splits clock nets over the limit after the
  tree (commit 2627ba2, 20 buffers on this placement).
* The stale rows are gone from the pending list from commit e5400a7 on.
