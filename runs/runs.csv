run,date,level,stage_reached,rtl_commit,num_taps,clk_core_wns_ns,clk_core_tns_ns,clk_smp_wns_ns,clk_smp_tns_ns,clk_meas_wns_ns,clk_meas_tns_ns,hclk_wns_ns,hclk_tns_ns,hold_wns_ns,overflow,drc_count,area_um2,utilization_pct,record
sqm_corr_taps,2026-12-20,sqm_corr,synthesis at 5 to 8 taps,8fd75a2,5-8,,,,,,,,,,,,775154-954108,,num_taps.rst
sqm_corr_place_1,2026-12-20,sqm_corr,placement without timing repair,eeea715 with uncommitted partition RTL,7,-2.264,-4185.71,,,0.011,0.00,,,-0.356 ideal clocks,not recorded,not run,1195158,55,sqm_corr_place_2.rst
sqm_corr_grid,2026-12-20,sqm_corr,floorplan (power grid),8fd75a2,7,,,,,,,,,,,not run,,,sqm_corr_grid.rst
sqm_corr_place_2,2026-12-20,sqm_corr,placement with timing repair,aa7b722,5,-0.857,-293.17,,,0.274,0.00,,,-0.392 ideal clocks,0.099,not run,1034814,56,sqm_corr_place_2.rst
sqm_top_place_1,2026-12-20,sqm_top,placement without timing repair or timing-driven placement,eeea715,7,-9.974,-436.52,0.345,0.00,-9.112,-1459.21,4.680,0.00,-1.229 ideal clocks,0.0998,not run,9617595,87,sqm_top_place_2.rst
sqm_top_place_2,2026-12-20,sqm_top,placement with timing-driven placement and timing repair,b47c873,5,-9.419,-367.30,-0.480,-0.48,-2.447,-29.71,5.248,0.00,-1.247 ideal clocks,0.0999,not run,8417447,87,sqm_top_place_2.rst
sqm_corr_place_3,2026-12-20,sqm_corr,placement with timing repair (ABC delay target; reverted),f769211,5,-1.316,-686.99,,,-0.061,-0.12,,,-0.369 ideal clocks,not recorded,not run,not recorded,,sqm_corr_place_3.rst
sqm_top_place_3,2026-12-20,sqm_top,placement with timing-driven placement and timing repair (make ci in a fresh clone),74fa7de,5,-10.040,-388.66,-1.224,-1.22,-2.428,-20.33,4.953,0.00,-1.246 ideal clocks,not recorded,not run,not recorded,,sqm_top_place_3.rst
sqm_top_place_4,2026-12-20,sqm_top,placement with timing-driven placement and timing repair,841ee21,5,-1.816,-77.17,-0.444,-0.44,-3.017,-64.93,5.728,0.00,-1.247 ideal clocks,not recorded,not run,not recorded,,sqm_top_place_4.rst
sqm_top_place_5,2026-12-20,sqm_top,placement with the engine ALU mapped against a delay target (reverted),841ee21,5,-1.907,-80.58,-1.130,-1.13,-5.295,-169.79,3.984,0.00,-1.247 ideal clocks,not recorded,not run,not recorded,,sqm_top_place_5.rst
sqm_corr_place_4,2026-12-20,sqm_corr,placement with timing repair,2702026,5,-0.270,-0.27,,,0.127,0.00,,,-0.457 ideal clocks,not recorded,not run,1030074,53,sqm_corr_place_4.rst
sqm_top_clock_trials,2026-12-21,sqm_top,clock trees on the partition's placed abstract (scratch),2702026,5,-1.058 placed,-1.69 placed,-0.820 placed,-0.82 placed,0.009 placed,0.00 placed,5.520 placed,0.00 placed,not repaired,not run,not run,,,sqm_top_clock_trials.rst
sqm_corr_route_1,2026-12-21,sqm_corr,GDS,3301995,5,-0.822,-52.64,,,-0.194,-0.24,,,+0.032 fast,0,0 router; 1 antenna net,1116324,57,sqm_corr_route_1.rst
sqm_top_route_1,2026-12-21,sqm_top,GDS,3301995,5,-3.142,-5.77,-1.366,-1.37,1.638,0.00,7.148,0.00,-1.073 fast clk_meas,0,0 router,8856828,74 (partitions as macros),sqm_top_route_1.rst
signoff_1,2026-12-21,both,whole sign-off runs (top without its verdict),3301995,5,-0.998 corr / -3.316 top,-90.78 corr / -7.92 top,,,,,,,-0.063 corr shift / -2.85 top shift,0,partition DRC pass; top not finished,,,signoff_1.rst
sqm_corr_route_2,2026-12-21,sqm_corr,GDS,95d936e,5,-0.103,-0.21,,,-0.934,-3.94,,,+0.035 fast,0,0 router; 0 antenna nets,1121397,60,sqm_corr_route_2.rst
sqm_top_route_2,2026-12-21,sqm_top,GDS,e1552fc,5,-0.274,-0.27,1.693,0.00,1.385,0.00,6.532,0.00,-0.057 slow hclk,0,0 router; 0 antenna nets,8447138,74 (partitions as macros),sqm_top_route_2.rst
signoff_2,2026-12-21,both,whole sign-off runs,95d936e corr / e1552fc top,5,-1.290 corr / -0.487 top,-15.47 corr / -0.49 top,,,,,,,-0.227 top func slow / -1.131 top shift slow,0,partition DRC pass; top LVS fails (169 edge faults),,,signoff_2.rst
sqm_top_route_3,2026-12-21,sqm_top,GDS; partial sign-off,e1552fc,5,0.058,0.00,1.472,0.00,1.656,0.00,6.729,0.00,+0.086 slow,0,0 router; LVS clean but the partition's inside,8449772,74 (partitions as macros),sqm_top_route_3.rst
signoff_3,2026-12-21,sqm_top,whole sign-off run on sqm_top_route_3,e1552fc,5,-0.081,-0.08,,,,,,,-0.058 func slow / -0.547 shift slow,0,DRC pass (main rules); LVS pass; 2 antenna nets,,,signoff_3.rst
sqm_corr_eco_1,2026-12-21,sqm_corr,ECO on the routed database (stopped in detailed route),95d936e,5,,,,,-0.816 flow (sizing round),,,,,,DRT-1231,,,sqm_corr_eco_1.rst
sqm_top_route_4,2026-12-21,sqm_top,GDS,e1552fc,5,0.037,0.00,1.700,0.00,1.810,0.00,6.097,0.00,+0.047 fast clk_core (flow),0,0 router; 0 antenna nets,8464553,74 (partitions as macros),sqm_top_route_4.rst
signoff_4,2026-12-21,sqm_top,whole sign-off run on sqm_top_route_4,e1552fc,5,0.082,0.00,,,,,,,-0.072 func fast (1 endpoint),0,DRC pass (main rules); LVS pass; antennas pass,,,signoff_4.rst
sqm_corr_route_3,2026-12-21,sqm_corr,GDS; whole sign-off run,50c666a,5,-0.208 (1.12 C),-1.65,,,-0.119 (1.12 C),-0.12,,,+0.005 fast (0.88 C),0,0 router; 0 antenna nets,1128854,61,sqm_corr_route_3.rst
sqm_corr_route_3_eco,2026-12-21,sqm_corr,ECO by sizing on the routed database; GDS; whole sign-off run,50c666a,5,-0.062 (1.12 C),-0.06,,,+0.087 (1.12 C),0.00,,,-0.000 fast (0.88 C),0,0 router; 0 antenna nets; 3 opens at LVS,,61,sqm_corr_route_3.rst
sqm_top_route_5,2026-12-21,sqm_top,GDS; whole sign-off run,50c666a,5,-0.041 (1.12 C),-0.21,1.443,0.00,0.842,0.00,5.682,0.00,+0.032 fast after the hold ECO,0,0 router,8475567,74 (partitions as macros),sqm_top_route_5.rst
signoff_5,2026-12-21,both,whole sign-off runs of sqm_corr_route_3 (before and after its ECO) and sqm_top_route_5,50c666a,5,-0.146 corr / met after its ECO / +0.179 top,,,,,,,,-0.070 top shift slow,0,partition DRC pass; top DRC 8192+ metal1_pin_Offgrid; partition LVS 3 opens after the ECO,,,signoff_5.rst
sqm_corr_route_4,2026-12-22,sqm_corr,GDS (ECO stopped: its detailed route did not converge),50c666a,5,+0.043 (1.12 C),0.00,,,-0.293 (1.12 C),-0.97,,,-0.016 fast (0.88 C),0,0 router; 0 antenna nets,1119058,60,sqm_corr_route_4.rst
signoff_6,2026-12-22,sqm_corr,whole sign-off run on sqm_corr_route_4,50c666a,5,-0.227,,,,,,,,-0.015 shift fast (4 endpoints),0,DRC pass; LVS pass but for stale pending rows; clock fanout 16 on 10 nets,1018080,,signoff_6.rst
sqm_corr_clock_trials,2026-12-22,sqm_corr,clock tree stage on the placement of sqm_corr_route_3,50c666a,5,,,,,,,,,,,,,,sqm_corr_clock_trials.rst
sqm_corr_grt_trials,2026-12-22,sqm_corr,global route on the placement of sqm_corr_route_4 (data edges 1.0 ns; then hold repair too),50c666a,5,-0.132 (1.12 C),-0.47,,,+0.182 (1.12 C),0.00,,,+0.051 fast (0.88 C),0,,1144516,62,sqm_corr_route_4.rst
sqm_top_trial_1,2026-12-22,sqm_top,hold ECO stopped with 250 router violations (against sqm_corr_route_3's abstract),50c666a,5,-0.036 at global route,-0.06,1.493,0.00,1.273,0.00,4.153,0.00,-0.125 fast before the ECO,0,250 after the ECO,,,sqm_top_route_7.rst
sqm_top_route_7,2026-12-22,sqm_top,GDS (hold ECO stopped; final from the routed database),50c666a,5,+0.062 (1.12 C),0.00,1.566,0.00,1.726,0.00,5.600,0.00,-0.041 fast (0.88 C; 4 endpoints),0,0 router; 0 antenna nets,8473310,74 (partitions as macros),sqm_top_route_7.rst
signoff_7,2026-12-22,sqm_top,whole sign-off run on sqm_top_route_7; stopped with the session before DRC/LVS/levels ended (not judged),50c666a,5,met,,,,,,,,-0.022 func fast (2 endpoints),0,not ended,,,sqm_top_route_7.rst
sqm_corr_route_5,2026-12-22,sqm_corr,"GDS (ECO routed 38 nets: 0 violations, 0 opens)",38360d6,5,-0.023 (1.12 C),-0.02,,,+0.239 (1.12 C),0.00,,,+0.036 fast (0.88 C),0,0 router; 0 antenna nets,1145588,62,sqm_corr_route_5.rst
signoff_8,2026-12-22,both,first make signoff of commit 38360d6: partition whole run fails only on a stale pending row; top build stopped in its shift ECO pass,38360d6,5,+0.140 corr,,,,,,,,+0.059 corr shift fast,0,partition DRC pass,1044610,62,signoff_8.rst
sqm_top_route_8,2026-12-22,sqm_top,"GDS against sqm_corr_route_5 (ECO shift pass: 45 nets, 0 violations)",8d78b6a,5,+0.117 (signoff_9),0.00,,,,,,,+0.037 fast (signoff_9),0,0 router; 0 antenna nets,8470416,74 (partitions as macros),signoff_9.rst
signoff_9,2026-12-22,both,"make signoff of commit 8d78b6a on the build of signoff_8: SIGNOFF PASS sqm_corr; sqm_top fails only on a stale pending row; crossings, flat timing and clock targets miss at the slow corner",8d78b6a,5,+0.140 corr / +0.117 top,,,,,,,,+0.037 top fast,0,DRC and LVS pass at both levels,,,signoff_9.rst
signoff_10,2026-12-22,both,"release run: make signoff of commit 95592f3 from an empty build folder, 7,196 s; SIGNOFF PASS at both levels; crossings, flat timing and clock targets miss at the slow corner",95592f3,5,+0.140 corr / +0.117 top,,,,,,,,+0.037 top fast,0,DRC and LVS pass at both levels,,,signoff_10.rst
signoff_11,2026-12-22,both,"release commit built again (commit d5b40f5, flow of 95592f3) on a new machine, 5,606 s after the partition through global route; SIGNOFF PASS at both levels, figures equal to signoff_10; hand-off built and read back (172 passed)",d5b40f5,5,+0.140 corr / +0.117 top,,,,,,,,+0.037 top fast,0,DRC and LVS pass at both levels,,,signoff_11.rst
signoff_12,2026-12-22,both,"make signoff of commit f89593f (clock tree rework) from an empty build folder, 5,881 s; SIGNOFF PASS sqm_corr, FAIL sqm_top (fanout 2 tree buffers, hold -0.034 ns slow); insertion 5.108 / 5.341 ns; reverted",f89593f,5,+0.137 corr / +0.190 top,,,,,,,,-0.034 top slow,0,DRC and LVS pass at both levels,,,signoff_12.rst
sqm_top_pin_balance,2026-12-22,sqm_top,"ECO trials on the layout of signoff_11: partition pins balanced on extracted wires; best (A) 0.21 ns between pins, widest pair 0.167 ns, against 0.43 / 0.426; B and C worse or stopped",c21b15a,5,,,,,,,,,,0,,,,sqm_top_pin_balance_trials.rst
signoff_13,2026-12-23,both,"make signoff of branch clock-rework 4bc6595 from an empty build folder; SIGNOFF PASS sqm_corr, FAIL sqm_top (hold -0.017 ns fast); insertion 4.992 / 4.962 ns, skew within clk_meas 0.866 ns, flat setup -0.189 ns",4bc6595,5,+0.238 top,,,,,,,,-0.017 top fast,0,DRC and LVS pass at both levels,,,signoff_13.rst
sqm_clock_rework_3,2026-12-23,both,"trials on the layouts of signoff_13: ECO pins on measured sg13g2_buf_8 (pins 2.661 to 2.746 ns), top registers delayed above their early subtrees (179 buffers, routed clean after six trials), NCO load gates at the leaves (739 copies, tree 1.720 to 1.931 ns)",89dd6ab,5,,,,,,,,,+0.030 top fast (trial),0,,,,sqm_clock_rework_3_trials.rst
signoff_14,2026-12-23,both,"make signoff of branch clock-rework bb0609f from an empty build folder; SIGNOFF FAIL sqm_corr (sdc: no driving cell on the clock pins) and sqm_top (scan lockup after a synchronizer stage; setup -0.010 ns slow, hold -0.006 ns fast); slow skew clk_core 0.330, clk_meas 0.642 ns, insertion 4.747 / 4.788 ns; 11 crossing rows missed",bb0609f,5,-0.010 top,,,,,,,,-0.006 top fast,0,DRC and LVS pass at both levels,,,signoff_14.rst
signoff_15,2026-12-23,both,"make signoff of branch clock-rework e744369 from an empty build folder; SIGNOFF FAIL sqm_corr (setup -0.056 ns slow on a correlator register driving 0.223 pF); the top stopped in its ECO (one router violation left in the fast hold pass), no top layout",e744369,5,-0.056 corr,,,,,,,,,0,,,,signoff_15.rst
sqm_eco_route_4,2026-12-23,both,"trials on the layouts of signoff_15: scan registers sized in the partition ECO (setup -0.238 -> +0.052 ns, final +0.188 ns flow), held nets beside a marker released (top fast hold pass routed clean after five trials), left violation routed again in a session of its own (1 -> 0)",5c51427,5,+0.188 corr (flow),,,,,,,,+0.032 top fast (trial),0,,,,sqm_eco_route_4_trials.rst
signoff_16,2026-12-23,both,"make signoff of branch clock-rework 1397ff5 from an empty build folder, 10,431 s; SIGNOFF PASS sqm_corr, FAIL sqm_top on clocks alone (slew 211 ps on 3 clock pins at the typical corner); crossing report passed (21,436 rows); slow skew clk_core 0.503, clk_meas 0.710 ns; insertion 4.787 / 4.895 ns; flat func slow setup -0.132 ns, shift hold -0.252 ns",1397ff5,5,+0.084 top,,,,,,,,+0.030 top,0,DRC and LVS pass at both levels,,,signoff_16.rst
signoff_17,2026-12-23,both,"make signoff of branch clock-rework 18c8674 from an empty build folder, 12,473 s (a second run shared the machine from 14:43); SIGNOFF PASS sqm_corr and sqm_top; crossing report passed; slow skew clk_core 0.499, clk_meas 0.706 ns (missed); insertion 4.787 / 4.895 ns; flat func slow setup -0.132 ns, shift hold -0.252 ns slow, -0.093 ns fast",18c8674,5,+0.087 top,,,,,,,,+0.037 top,0,DRC and LVS pass at both levels,,,signoff_17.rst
signoff_18,2026-12-23,both,"make signoff of branch clock-rework from an empty build folder (a2e7ffd, worktree at d34565a from 15:53, before any stage read the changed file), 17,222 s; SIGNOFF PASS sqm_corr and sqm_top; 12 of 12 steps passed: crossing report, flat timing (func slow setup +0.044 ns, shift hold +0.041 / +0.032 ns), clock targets (slow skew clk_core 0.499, clk_meas 0.448 ns; insertion 4.788 / 4.892 ns), simulations, floorplan",d34565a,5,+0.082 top,,,,,,,,+0.047 top,0,DRC and LVS pass at both levels,,,signoff_18.rst
sqm_corr_final_timing,2026-12-24,sqm_corr,"re-timing of signoff_19's partition database (6_final.odb and its extraction) in the final stage's session with one setting changed; the flow reads the kit's cell Liberty (revision 0.1.4) and sign-off the flow scripts' platform copy (revision 0.1.3): with sign-off's views every slack equals sign-off's, and port hold paths also need the extraction read before the constraints",f1dd0e0 (flow of d34565a),5,+0.082 flow / +0.220 sign-off views,0.00,,,+0.104 flow / +0.138 sign-off views,0.00,,,+0.020 fast flow / +0.062 fast sign-off views,,,,,sqm_corr_final_timing.rst
signoff_19,2026-12-24,both,"make signoff of main f1dd0e0 (release 2.0 flow and RTL) from an empty build folder on a new machine, 17,539 s on a shared machine; SIGNOFF PASS sqm_corr and sqm_top; 12 of 12 steps passed, every figure equal to signoff_18 (flat func slow setup +0.044 ns, clock skew clk_core 0.499, clk_meas 0.448 ns)",d34565a,5,+0.082 top,,,,,,,,+0.047 top,0,DRC and LVS pass at both levels,,,signoff_19.rst
signoff_20,2026-12-24,both,"make signoff of 4d5ebb2 (partition built by make sqm_corr-gds sqm_corr-abstract from e34caaa, same partition inputs), 16,641 s on a shared machine; SIGNOFF PASS sqm_corr; sqm_top FAIL on one fast hold endpoint (history SRAM 3 A_DIN[15], -0.016 ns); flat timing failed on the same endpoint; clock targets missed (skew within clk_core 4.256 ns with the root registers, clk_meas 0.630 ns)",4d5ebb2,5,+0.072 corr / +0.334 top,0.00,,,,,,,-0.016 top fast,0,DRC and LVS pass at both levels,,61.8 corr / 74.1 top,signoff_20.rst
signoff_21,2026-12-24,sqm_top,"top rebuilt from signoff_20's ECO database with the fix stage (one delay cell), then the top's sign-off and every own check, 2,592 s; partition outputs rebuilt byte for byte equal; SIGNOFF PASS sqm_top (30 checks); crossings and flat timing pass; clock targets missed as in signoff_20",1317ee9,5,+0.334 top,0.00,,,,,,,+0.030 top,0,DRC and LVS pass,,74.1,signoff_21.rst
signoff_22,2026-12-25,both,"make signoff of 2e7b2ee with the top's clock stage, stages up to the top's ECO up to date from signoff_20, 4,678 s; SIGNOFF PASS sqm_corr; sqm_top FAIL on fanout (clkbuf_3_7_0 of the divider's gated tree, 11 against 8, from the clock stage); crossings and flat timing pass; clock targets missed within clk_core (4.256 ns), clk_meas met (0.583 ns)",2e7b2ee,5,+0.072 corr / +0.334 top,0.00,,,,,,,+0.030 top fast,0,DRC and LVS pass at both levels,,61.8 corr / 74.1 top,signoff_22.rst
signoff_23,2026-12-25,both,"make signoff of d8201ca (release 2.3), stages up to the top's ECO up to date from signoff_20, 4,527 s; SIGNOFF PASS sqm_corr (29 checks) and sqm_top (30 checks); 11 of 12 steps passed; clock targets missed within clk_core (4.256 ns), clk_meas met (0.583 ns)",d8201ca,5,+0.072 corr / +0.334 top,0.00,,,,,,,+0.030 top fast,0,DRC and LVS pass at both levels,,61.8 corr / 74.1 top,signoff_23.rst
signoff_24,2026-12-25,both,"make signoff of 37b711b (mended AHB crossing, RTL 2c44453): partition up to date from signoff_20, top rebuilt from synthesis, 16,620 s; SIGNOFF PASS sqm_corr (29 checks); sqm_top FAIL on slack (setup -0.205 ns, sync_port_reg to sync_sample_reg, and -0.049 ns into restart_age's scan input) and crossings (entry meas_ready unmatched; renamed in 4bae2ca, crossings alone then 8 of 8); bench and gate-level runs pass with op 34; 9 of 12 steps passed; clock targets missed within clk_core (4.596 ns), clk_meas met (0.457 ns)",2c44453,5,+0.072 corr / -0.205 top,-0.25 top,,,,,,,+0.032 top fast,0,DRC and LVS pass at both levels,,61.8 corr / 74.1 top,signoff_24.rst
signoff_25,2026-12-25,both,"make signoff of 945dfd2 (release 2.4: mended AHB crossing, RTL 2c44453, and the root launchers' clock tap), partition up to date from signoff_20, top stages to placement from signoff_24 and to global route from a build of the same files, 11,609 s; SIGNOFF PASS sqm_corr (29 checks) and sqm_top (30 checks); bench and gate-level runs pass with op 34; 11 of 12 steps passed; clock targets missed within clk_core (4.285 ns), clk_meas met (0.529 ns)",2c44453,5,+0.072 corr / +0.192 top,0.00,,,,,,,+0.033 top fast,0,DRC and LVS pass at both levels,,61.8 corr / 74.1 top,signoff_25.rst
