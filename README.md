# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs. Release 1.0, commit 95592f3, signs off at
both levels (run `signoff_10`) but misses three targets at the slow corner: skew within
clk_core (0.704 ns) and clk_meas (1.357 ns) against 0.6 ns, the flat timing of the hierarchy
(setup -0.241 ns) and the crossing report; the section State gives their causes. The
specification, interface, integration notes, test plan and design review are in `doc/`.

![The routed top of sqm_top_route_8: four partitions along the south edge, the strip with its SRAMs above](runs/sqm_top_routed.png)

## State

**Release 1.0 is commit 95592f3**, with three targets missed. Its release run `signoff_10`
(`runs/signoff_10.rst`: `make signoff` from an empty build folder, 7,196 s) gives **SIGNOFF PASS
at both levels** in both modes, with the die area goals met, and the divider-phase, scan shift,
four-state and floorplan checks pass. Run `signoff_11` (`runs/signoff_11.rst`) built the same
flow again on a new machine, from commit d5b40f5, with every sign-off figure equal, and the
hand-off views come from that build. The project's own crossing report, flat timing and clock
targets miss:

- clock skew at the slow corner within clk_core 0.704 ns and within clk_meas 1.357 ns, and
  crossing skew 0.847 ns flat, against 0.6 ns (insertion delay is met: 5.040 and 5.083 ns
  against 5.1);
- flat timing in functional mode at the slow corner, setup -0.241 ns on 19 endpoints (a dump
  toggle of one partition into its integration registers) and -0.078 ns on 8 (the NCO load into
  its clock gates);
- the crossing report, on the same crossings at the slow corner, and at the fast corner on four
  `scan_out` rows of the top in functional mode (skew up to 0.751 ns), where those ports carry no
  function.

Their causes, read on `signoff_11`: the partition pins, balanced within 0.055 ns on the global
route's wires, end up to 0.426 ns apart once extracted; inside the partition some flops and one
SRAM clock pin sit 0.2 to 0.25 ns off their tree; the top's own clk_meas registers spread over
1.5 ns around the partitions' flops; and the partition's constraints carry the pin offset but not
the top's share of the on-chip variation (review rows K1 to K5 in `doc/design_review.rst`). A
rework of the trees at both levels (`runs/signoff_12.rst`) tightened the partition's clk_meas
tree and met the dump toggle's flat setup, but failed the top's sign-off and moved insertion past
5.1 ns, so the main line keeps the release flow and the rework continues on branch
`clock-rework`. Shift mode meets every target.

The partition's layout is `sqm_corr_route_5` (`runs/sqm_corr_route_5.rst`) and the top's
`sqm_top_route_8` (in `runs/signoff_9.rst`). Every figure below names the run that made it, and
the README's figures describe commit 95592f3 as built in `signoff_10` and `signoff_11`.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass on the RTL and the final netlists | all | partition 14 of 14 bench runs and 20 of 20 gate-level; top 15 of 15 and 20 of 20 | `signoff_10` |
| All bench runs together | under 40 s | top 30.0 s for ten runs, partition 33.8 s for ten | sign-off bench checks on commit 54d494f |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,427 | bench run workload, `signoff_5` |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload, `signoff_5` |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload, `signoff_5` |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; #5 survives with a written equivalence proof | mutation run of 22 December 2026 on commit 54d494f |
| Mutants caught, all / control, top | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; #20 and #21 survive with written equivalence proofs | mutation run of 22 December 2026 on commit 2314980 |
| Line and branch coverage of the RTL by the bench | 90% each | passes (3 of 3 items) | `signoff_6` |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,102 at `NUM_TAPS` 5, the nearest of 5 to 8 | `signoff_5`; `runs/num_taps.rst` for the choice |
| Partition utilization, 2:1 outline | 56% | 56.1% placed, 61.7% final; die area 1,901,952 um2 against the goal of 1,902,000; top 11,581,498 um2 against 11,581,500 | `make check-clock-targets` and sign-off goals in `signoff_10` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_5` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | +0.057 ns after the tree, -0.272 ns on the global routes | `sqm_corr_route_4` |
| Placed slack, top clk_core, ideal clocks | -0.29 ns | +0.295 ns | `sqm_top_route_5`, placement |
| Routed setup, every corner | met | partition +0.140 ns, top +0.117 ns at the slow corner, each level alone | `signoff_10` |
| Routed hold, every corner and mode | met | partition +0.059 ns (shift, fast), top +0.037 ns (func, fast), each level alone | `signoff_10` |
| Slew, capacitance, fanout, clock slew, port skew | within the limits | pass at both levels (19 of 19 items each) | `signoff_10` |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | slow corner: clk_core 5.040 ns, clk_meas 5.083 ns (met); fast 2.170 ns | `make check-clock-targets` in `signoff_10` |
| Skew within a clock | 0.6 ns | slow corner: clk_core 0.704 ns and clk_meas 1.357 ns (missed), clk_smp 0.396 ns, hclk 0.502 ns; the 11 registers on the dividers' clock root listed apart; fast corner all met (clk_meas 0.571 ns) | `make check-clock-targets` in `signoff_10` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 4 of 6 sessions miss: at the slow corner flat setup -0.241 ns and skew 0.847 ns, partition alone skew 0.736 ns, top alone 0.681 ns; at the fast corner the top alone on four `scan_out` rows in functional mode (skew up to 0.751 ns); flat and partition fast sessions meet | `make check-crossings` in `signoff_10` and `signoff_11` |
| Flat timing of the hierarchy, both modes | met | func slow setup -0.241 ns (19 clk_meas endpoints) and -0.078 ns (8 clk_core endpoints); func fast and shift at both corners met | `make check-flat-timing` in `signoff_10` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | `signoff_10` |
| Power with the workload's activity | stated | partition 80.6 mW; top 334.3 mW with its partitions and SRAMs (322.5 mW in the macros), at sign-off's power corner | `signoff_10` |
| DRC, LVS, antennas, levels | clean | pass at both levels; the top's Metal1 off-grid band of `signoff_5` is gone now that the partition has a passing run | `signoff_10` |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review tables, the bit-accurate
  model with its generated cases, the full RTL of both levels at `NUM_TAPS` 5, and the
  self-checking bench, which passes every run on the RTL and on the final netlists.
- The clock distribution as a written design, with its stages derived from the kit's wire RC and
  the slow corner's buffer delays, reviewed (rows K1 to K10; K9 and K10 closed).
- The back-end flow of both levels to GDS, driven by make with a database after each stage. It
  estimates and extracts with sign-off's wire capacitance at each corner, stops on router
  violations, on wires that do not start at a pin (RCX-0114) and on any net whose wire does not
  join all its pins (both seen to stop on the three open nets of the earlier ECO), and writes each
  partition timing view in a session of its own.
- The partition signs off: **SIGNOFF PASS** in both modes on `sqm_corr_route_5` (`signoff_10`),
  with routed setup met without a setup ECO beyond one pass on 38 nets.
- The top passes every check of its whole run on `sqm_top_route_8` but a stale pending row
  (`signoff_10`): DRC, LVS and `levels` included, with the partition's passing run.
- The routed ECO is incremental: it routes only the nets that it changed, holds every other wire,
  releases held nets named in a trial's violations, and stops on router violations, open nets and
  RCX-0114; antennas get passes of their own (`runs/signoff_9.rst`: 38 and 45 nets, 0 violations).
- Insertion delay from the top's clock pin to the partitions' flops and SRAMs is within 5.1 ns at
  the slow corner (`signoff_10`): the clock trees are built and measured at the slow corner alone,
  both trunks carry equal buffer counts, and the partition pins are balanced after global routing.
- The top's DRC band of `signoff_5` is explained (a kit SRAM pin box off the 5 nm grid, inside the
  partition), and the GDS merge takes each cell's layout once.
- Mutants #13 and #91 at the top are caught by a directed case (`cmc_wrap`) and a bench check of
  the read port's latency, and #14 in the partition by a scan-capture check; #20 and #21 at the
  top and #5 in the partition keep written equivalence proofs in the test plan.
- The divider restart's longest periods (5 and 7 clk_core cycles) are checked by the
  divider-phase simulation, which fails on the earlier 6 and 8.
- `make handoff` builds the hand-off views (GDS, LEF, Liberty per level, mode and corner, netlists
  with and without supplies, SPEF, SDC as written and as sign-off resolved it, crossing report,
  divider-phase result, runs table, manifest), and `make check-handoff` reads each back; both pass
  on the build of `signoff_11`, the release flow built again (`make handoff HANDOFF_RUN=signoff_11`,
  87 files, 172 read-back checks passed, 0 failed), and the read-back fails on a Liberty view cut
  to half its length, a halved LEF, a missing SPEF and an open supply pin.
- The integration notes take every figure from `signoff_11`.
- The project's own simulations and checks, each seen to fail once on a bad input: scan shift,
  divider phase on the RTL and the final netlists, four-state reset, floorplan and scan, crossing
  report, flat timing and clock targets. The clock targets check finds the registers on the clock
  root by their clock path and lists the earliest and latest sinks of each tree.
- `make signoff` runs the partition's sign-off beside the top's build with pinned thread counts.
- `.ci/run` passes all 11 steps of `make ci` in 364 s on commit 3dd8e22, from a fresh clone with
  an empty build folder and an empty home.

Open:

- The hand-off views come from the build of `signoff_11`, which repeats the release flow; the
  build folder of `signoff_10` itself did not survive a change of machine.
- Clock skew at the slow corner: within clk_core 0.704 ns and within clk_meas 1.357 ns against
  0.6, crossing skew 0.847 ns flat, 0.736 ns in the partition alone and 0.681 ns in the top alone.
- Flat timing and the crossing report at the slow corner: setup -0.241 ns on 19 endpoints and
  -0.078 ns on 8, on crossings between a partition's two trees; four `scan_out` crossing rows of
  the top at the fast corner. The release partition's constraints do not carry the top's share of
  the on-chip variation (review row K3), so each level passes alone.
- The partition pins are balanced on the global routes only, and end up to 0.426 ns apart once
  extracted (review rows K1 and K5). Three ways have been tried on the main line: balance on
  placement's wires (`sqm_top_route_7`), on the global route's (`sqm_top_route_8`, the release),
  and the tree rework of `signoff_12`. A rework continues on branch `clock-rework`. Its second
  version balanced the pins on the extracted wires (`signoff_13`). Its third
  (`runs/sqm_clock_rework_3_trials.rst`) also extracts each ECO pass before the next, brings the
  top's own registers to the partitions' flops on the extracted wires and moves the NCO load's
  clock gates to the leaves of their branches. Built end to end as `signoff_14` (commit bb0609f,
  `runs/signoff_14.rst`) it meets at the slow corner the insertion delay (4.747 and 4.788 ns),
  the skew within clk_core (0.330 ns), clk_smp and hclk, both flat crossing skews (0.483 and
  0.161 ns) and every crossing inside the partition, but misses the skew within clk_meas
  (0.642 ns, set by the top's own result port registers), flat timing (setup -0.056 ns on a root
  clock path and -0.024 ns on three crossings into `lti_rdata`, hold -0.019 ns at the fast corner)
  and sign-off at both levels: the partition's clock pins had no driving cell, and the top had a
  lockup latch behind a synchronizer's first stage, setup -0.010 ns and hold -0.006 ns. A fourth
  whole run with fixes for these, `signoff_15` (commit e744369, `runs/signoff_15.rst`), failed the
  partition's sign-off on setup (-0.056 ns on a correlator register that drives 0.223 pF, left
  unbuffered by this placement's repair), and the top's build stopped in its ECO on one router
  violation. The fifth, `signoff_16` (commit 1397ff5, `runs/signoff_16.rst`), lets repair size
  scan registers up and routes the ECO's last violations again in sessions of their own
  (`runs/sqm_eco_route_4_trials.rst`): the partition signs off (**SIGNOFF PASS**, setup
  +0.138 ns), the crossing report passes in all six sessions (21,436 rows), and at the slow
  corner insertion (4.787 and 4.895 ns), skew within clk_core (0.503 ns), clk_smp and hclk and
  both flat crossing skews are met. The top fails sign-off on clock slew alone, 211 ps against
  150 ps on three clock pins behind one ECO delay buffer shared by registers 390 um apart
  (split within 60 um in commit 18c8674, not yet built); the skew within clk_meas misses at
  0.710 ns (a history SRAM's clock pin against a datapath register, both in the top), and flat
  timing misses on one input port path (-0.132 ns) and on the front-end inputs' shift hold
  (-0.252 ns). The main line therefore keeps the release flow.
- The flow's own final timing and sign-off differ by up to 0.16 ns on one partition path
  (-0.023 against +0.140 ns); not traced.
- The top's DRC leaves out the kit's extra rule decks and density (`decks.extra_rules` is false
  above 10,000 cells); density is checked at neither level, and the block carries no metal fill.
- The block's supply straps are on TopMetal2, the kit's top layer, so the chip can feed them only
  along their own layer; the integration notes give an estimate of the drop when they are fed at
  their ends, which sign-off does not model.

## RTL freeze

The RTL is frozen at commit 95d936e. After the freeze an RTL change needs a reason from a run
report, a review finding or a failing test, and its commit message names it. The specification
derives the partition outline (1950.24 by 975.24 um) and the top die (7876.32 by 1470.42 um)
from the frozen RTL's synthesized area, in its section on the RTL freeze.

One RTL change followed the freeze, in commit e1552fc: `div_sync` is taken first by a register on
the clk_core tree and then by the divider's root register, because the top's first whole sign-off
run failed setup (-3.316 ns) and port skew (3.99 ns) on it. The divided clocks' first rising edge
after a restart therefore comes at E0 + 5.

The second, in commit 50c666a, adds a simulation assertion to the dump integration and changes no
logic: the partition's constraints time the dump registers to the tap capture over four clk_core
periods, because the partition's sign-off run of `sqm_corr_route_2` failed setup (-1.290 ns) on
that crossing timed over one, and the assertion checks in every bench run that the captured
slot's register did not load in the clk_meas period before the capture.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `corr/` the partition, `top/` the top level, `engine/` the measurement engine |
| `tb/` | the self-checking testbench of the top, and the benches of the project's own simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results, one folder a bench run |
| `constraints/` | SDC of each level, `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow: `lib/` shared procedures, `stages/` one script a stage, one folder of settings, floorplan, clock trees, routing hooks and ECO a level |
| `scripts/` | the project's own checks |
| `make/` | the sign-off and own-check targets |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the pending list |
| `doc/` | specification, interface, integration notes, test plan, design review |
| `runs/` | runs table, run records and layout pictures |

## Tools

Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3
with NumPy and docutils, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`. The machine's
`signoff` command is the project's sign-off and a tool the project needs: only its
`SIGNOFF PASS` counts as signed off.

## Running

The test command is `make ci`, which `.ci/run` calls after installing the Python packages. It
runs the sign-off command's lock, design, bench and mutants checks at both levels, the partition's
flow through placement held to its constraints, macros and supplies, the early sign-off of both
levels, the floorplan and scan check of both placed levels, the model's unit tests, the
regeneration of the cases, the documents, and the RTL divider-phase and four-state simulations, and
ends with a line `ci: N passed, M failed`. On commit 3dd8e22 it passed all 11 steps in 364 s,
run by `.ci/run` in a fresh clone with an empty build folder and home.

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make gds` | both levels to GDS: clock trees, hold, global and detailed routing, ECO, final, GDS, with the partition's abstract between them |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each (the partition's beside the top's build), then every own check; the last line counts them and each part's wall time is logged |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels with a manifest, into `build/handoff`, from the sign-off databases and check results |
| `make check-handoff` | reads every hand-off view back with the tool that takes it |
| `make check-crossings check-flat-timing check-clock-targets` | the crossing report, flat timing of the hierarchy, and utilization, skew and insertion delay, on the sign-off runs' outputs |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on the RTL and the final netlists |
| `make pictures pictures-routed` | the placed and routed layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A full `make signoff` from an empty build folder took 7,196 s on 15 cores for the release
(`signoff_10`) and 5,881 s for `signoff_12`, within the five-hour target. In `signoff_12` the
partition reached its GDS in 2,420 s (detailed routing 1,421 s at 12 threads), its sign-off run
took 1,894 s beside the top's build of 1,974 s, and the top's sign-off run 588 s; each part's
wall time is in the run records. The rework's `signoff_16` on branch `clock-rework` took
10,431 s: partition GDS 3,058 s, its sign-off 2,071 s beside the top's build of 5,953 s, the
top's sign-off 577 s with the simulations beside it, and the crossing, flat timing and clock
targets checks 775 s after it.
