Release 2.2 layout: revision 2 and four mends at the ports, from RTL
====================================================================

``signoff_20`` lays out both levels again from RTL that carries revision 2 (the record's
``alarm`` flag and ALARM_SEEN) and four mends at the ports: a dump still draining when its buffer
becomes current again is dropped (``sqm_corr_integration``), LTI_DATA_LO is decoded by its word
address, the delay loop sets ALIGN_RATE from the error alone, and the AHB crossing loads its
request fields only at the send and carries ``request_tag``. The flow also reads sign-off's cell
Liberty (the flow scripts' platform copy, revision 0.1.3) in place of the kit's 0.1.4, and the
final stage reads its constraints after the extraction (``runs/sqm_corr_final_timing.rst``).

The partition was built first, by ``make sqm_corr-gds sqm_corr-abstract THREADS=12`` from commit
e34caaa (2,963 s), whose partition RTL, constraints and flow equal those of 4d5ebb2. ``make
signoff`` of commit 4d5ebb2 then ran in a work tree of its own on the same build folder, found the
partition's stages up to date by their inputs' content, and took 13,678 s. A CI run, helpers'
bench and mutant runs and a trial of the fix below shared the machine for part of the time.

=========================  ==========  ============================================================
Step                       Wall time   Result
=========================  ==========  ============================================================
sqm_corr-gds, abstract     2,963 s     passed (detailed route 1,665 s), from commit e34caaa
sqm_corr (sign-off)        2,808 s     **SIGNOFF PASS**, 29 checks: setup +0.072 ns, hold
                                       +0.047 ns, 88.6 mW
sqm_top-gds                11,643 s    passed (ECO stage 9,431 s of it)
sqm_top (sign-off)         1,013 s     **FAIL** on slack alone: hold -0.016 ns at the fast
                                       corner, 1 of 7,722 endpoints; 29 of 30 checks passed
simulations, floorplan     504 s       passed (divider phase 233 s, scan shift 185 s, four-state
                                       78 s, floorplan 8 s)
check-crossings            152 s       passed
check-flat-timing          482 s       **failed**: func fast, the same endpoint at -0.016 ns;
                                       func slow setup +0.153 ns
check-clock-targets        386 s       **failed**: skew within clk_core 4.256 ns slow and
                                       1.919 ns fast, within clk_meas 0.630 ns slow
=========================  ==========  ============================================================

The one hold miss
-----------------

The top's last ECO pass (functional, fast corner) read its worst hold at -0.038 ns, repaired, and
printed +0.030 ns "on the wires as extracted" before it routed the nets it had changed. Sign-off
and flat timing then found one endpoint short::

    u_engine.g_history[3].u_history_ram.access_wdata[15]_reg/Q (clk_meas, 1.845 ns)
      place13255/X (sg13g2_buf_2)         2.267
      place13254/X (sg13g2_buf_1)         2.397
    ...u_memory.u_macro/A_DIN[15]         2.397   data arrival
    A_CLK 2.154 + 0.050 uncertainty - 0.100 CRPR + 0.310 library hold = 2.413
    slack -0.016 (VIOLATED)

A trial on a copy of the top's ``5_3_eco.odb``, extracted and timed at the fast corner alone,
read the same -0.016 ns, so the flow and sign-off now agree on it. ``repair_timing -hold`` on
that session reported the endpoint met at +0.030 ns with no cell resized or added, and the routed result
still read -0.016 ns, so that repair changes nothing here. The fix stage (commits b0e2310
and 1317ee9, ``flow/stages/eco_fix.tcl``, ``make sqm_top-fix``) therefore puts a
``sg13g2_dlygate4sd1_1`` in front of every internal endpoint under 0.03 ns of hold on the
extracted database and routes the two new nets with every other wire held. Routed and extracted
again, the trial read +0.030 ns at the fast corner. The rebuild with that stage is
``runs/signoff_21.rst``.

Clock targets
-------------

The clock-targets check now counts every sink of clk_core, the 11 registers on the dividers'
root included (commit c792cfd)::

    skew within clk_core, 31803 sinks      4.256  limit 0.600  FAIL
      earliest 0.476 scan_lockup_0/GATE_N, latest 4.732 u_corr0/.../cycles[3]_reg/CLK
    skew within clk_core, tree sinks alone 0.429
    registers on the dividers' clock root, 11, from 0.476 to 0.503 ns
    skew within clk_meas, 5318 sinks       0.630  limit 0.600  FAIL
      earliest 4.401 u_corr1/g_integration[0].u_integration.write_tap[0]_reg/CLK,
      latest 5.032 u_engine.u_datapath.symmetry[1]_reg/CLK

The root registers (the two dividers, their restart counter and ``div_sync`` sampler, the root
reset synchronizer and a lockup latch) lead the tree by its insertion delay, as the clock unit is
built. The skew within clk_meas was 0.448 ns in ``signoff_18``; here the top's own clk_meas
registers end at 5.032 ns against 4.862 ns for the partitions' latest sink. Its cause has not
been traced.

What else changed against signoff_18
------------------------------------

======================================  ===============  ===============
Figure                                  signoff_18       signoff_20
======================================  ===============  ===============
partition setup / hold                  +0.138 / +0.062  +0.072 / +0.047
partition cells at synthesis            44,102           44,142
partition power                         92.5 mW          88.6 mW
top setup (slow)                        +0.082           +0.334
top cells at synthesis                  15,075           15,040
top power with partitions and SRAMs     382.5 mW         367.4 mW
flat func slow setup                    +0.044           +0.153
insertion, clk_core / clk_meas (slow)   4.788 / 4.892    4.732 / 4.862
======================================  ===============  ===============

The partition's margins are smaller because the flow now repairs against the Liberty that
sign-off reads, where the kit's revision had it repair against tighter figures. Mutants at the
top: 93.3% of all and 95.0% of control mutants caught; coverage 98.9% of lines and 97.8% of
branches. Partition: 96.7% and 90.0%, 99.0% and 98.6%.

Not run: the hand-off of this build, which waits for the top's fix.
