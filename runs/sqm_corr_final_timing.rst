Partition's final timing against sign-off, re-timed on the release rebuild
==========================================================================

The flow's final stage and the sign-off run disagree on the partition's slack. In
``sqm_corr_route_5`` one path read -0.023 ns in the flow and +0.140 ns at sign-off, and the
release builds since then read +0.082 ns of setup in the flow's final stage against +0.138 ns at
sign-off. This record traces the difference on the partition of ``signoff_19``, the rebuild of
release 2.0 from main at commit f1dd0e0, whose flow equals that of d34565a. Its final database
(``6_final.odb``), the flow's extraction (``6_final.spef``), the final stage's reports and the
sign-off run's timing reports were copied into a scratch build folder on 24 December 2026. The
database was then timed again in the final stage's own session (``open_built_stage 6_final.odb``
and ``read_corner_spef``, one corner per session, 3 threads), with one setting changed at a time.

The same path in both reports
-----------------------------

The flow's worst clk_core path is ``slot_mark[1]_reg`` to ``g_state[1].carrier_freq[23]_reg`` in
channel 3, and sign-off's worst clk_core path is the same one. The flow reads it at +0.082 ns and
sign-off at +0.220 ns (its worst slack, +0.138 ns, is a clk_meas path). The extraction is not the
cause: the SPEF that sign-off extracts for the slow corner is byte for byte the flow's, apart from
its date. The 0.138 ns is spread over every cell of the path::

    flow (6_final.timing.txt)                     sign-off (timing/func/slow, setup.rpt)
      2.037   slot_mark[1]_reg/CLK                  2.0211  slot_mark[1]_reg/CLK
      0.275   _62397_/Y (sg13g2_nor2_2)             0.2685  _62397_/Y (sg13g2_nor2_2)
      0.634   _62415_/Y (sg13g2_a22oi_1)            0.6273  _62415_/Y (sg13g2_a22oi_1)
      6.903   data arrival time                     6.7910  data arrival time
      7.524   carrier_freq[23]_reg/CLK              7.5467  carrier_freq[23]_reg/CLK
      0.000   clock reconvergence pessimism         0.0000  clock reconvergence pessimism
      0.082   slack (MET)                           0.2202  slack (MET)

Launch and capture share only the ``clk_core`` port. The launch runs through the five delay
buffers ahead of ``clkbuf_regs_0_clk_core`` and the capture through ``clkbuf_0_clk_core`` and the
gated branch of ``g_state[1]``, so no pessimism is left to give back and both tools print 0.000.
The collapsed final report hides this, but the expanded report shows it.

Cause
-----

The two tools read different revisions of the cells' Liberty. ``flow/lib/kit.tcl`` takes the
kit's files under ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), and
sign-off reads the copies in the flow scripts' platform, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``
(revision 0.1.3). Revision 0.1.4 gives each input pin a capacitance range where 0.1.3 gives one
value (``sg13g2_nor2_2`` pin A: 5.43 fF in 0.1.3, 4.93 to 5.89 fF in 0.1.4), and 1,834 lines of
its slow corner's tables differ. Late paths take the upper end of the range and early paths the
lower, so the flow reads setup and hold both tighter than sign-off. The SRAM's view is the same in
both: sign-off's copy of it equals the kit's file.

A second, smaller difference is on port paths alone. The constraints count the port budgets from
the mean clock arrival (``at_mean_arrival``), which picks a reference register when the
constraints are read. The final stage reads them on the placement estimates, before the
extraction, and picks ``capture_slot[1]_reg`` (0.691 ns at the fast corner). Sign-off reads the
extraction first and picks ``count[57]_reg`` (0.713 ns), so the flow reads hold on the clk_meas
inputs 0.022 ns tighter.

Re-timed with one setting changed
---------------------------------

Each session was the final stage's, with the first change below, the second, or both::

    set ::cell_liberty(slow) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set ::cell_liberty(fast) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

    read_db $build_dir/6_final.odb
    read_corner_spef $corner $build_dir/6_final.spef
    read_flow_constraints

================================================  ========  ========  ===========  ========  ========
Worst path, slack in ns                           flow      cells'    extraction   both      sign-off
                                                  final     views of  before the
                                                            sign-off  constraints
================================================  ========  ========  ===========  ========  ========
setup slow, clk_core (``carrier_freq[23]``)       +0.0824   +0.2202   (not run)    +0.2202   +0.2202
setup slow, clk_meas (``scan_lockup_0`` to        +0.1039   +0.1384   (not run)    +0.1384   +0.1384
``stored[62]``)
hold fast, clk_core (``dump_data[439]`` to        +0.0417   +0.0648   +0.0417      +0.0648   +0.0648
``high_select[2]``)
hold fast, clk_meas (``nco_data[17]`` to          +0.0205   +0.0397   +0.0425      +0.0616   +0.0616
``stage_data[17]``)
================================================  ========  ========  ===========  ========  ========

With sign-off's cell views and the extraction read before the constraints, every worst slack of
the partition equals sign-off's to a tenth of a picosecond. The partition's sign-off run of
``signoff_19`` ended with **SIGNOFF PASS** (29 checks), setup +0.138371 ns and hold
+0.061648 ns, the figures of ``signoff_18``. Two other settings that sign-off makes
were tried on the slow corner and moved nothing: the analysis type set to on-chip variation
(``sta::set_analysis_type_cmd on_chip_variation``, +0.0824 ns) and ``scan_en`` held at 0, which the
flow leaves free (+0.0824 ns). Clock reconvergence pessimism removal is enabled in the flow's
sessions and works there: on the tree stage's database it gave back 0.107 to 0.238 ns on setup
paths whose clocks share buffers below the port.

Fix, open
---------

The flow is pessimistic against sign-off, so the release is not at risk: its partition meets
setup (+0.082 ns) and hold (+0.020 ns) in the flow's reading too. It repairs more than sign-off
needs, though, and its figures cannot be compared with sign-off's. The fix goes in with the next
job that rebuilds the block, since it changes synthesis, repair and every stage after them:

- ``flow/lib/kit.tcl`` takes the cells' Liberty of every corner from
  ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, the files that sign-off reads. The project's own
  crossing report, flat timing and clock targets read the same variable
  (``scripts/timing_views.tcl``), so their figures of ``signoff_18`` are on revision 0.1.4 too.
- The final stage, and each stage that times an extraction, reads the SPEF before the
  constraints, or reads the constraints again after it.

The -0.023 ns of ``sqm_corr_route_5`` was not re-timed, since that database is gone. The flow
read the same kit files then, and the difference had the same sign and about the same size.
Only the functional mode was compared, setup at the slow corner and hold at the fast one. Shift
mode, the typical corner, and the top's flow against its sign-off were not re-timed. Sign-off's
own choice of views was read from its timing script and not changed.
