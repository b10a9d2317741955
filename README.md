# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs. **Release 2.0 is commit d34565a**, merged
into the main line: its release run `signoff_18`, one `make signoff` from an empty build folder,
gives **SIGNOFF PASS at both levels** in both modes, and every own check passes, the crossing
report, flat timing and clock targets included. The
specification, interface, integration notes, test plan and design review are in `doc/`.

![The routed top of the release run signoff_18: four partitions along the south edge, the strip with its SRAMs above (make pictures-routed)](runs/signoff_18_sqm_top_routed.png)

## State

**Release 2.0 is commit d34565a** (branch `clock-rework`, merged into the main line). Its release
run `signoff_18` (`runs/signoff_18.rst`: `make signoff` from an empty build folder, 17,222 s,
with two other runs sharing the machine for part of it) gives **SIGNOFF PASS at `sqm_corr`
(29 checks) and `sqm_top` (30 checks)** in both modes, with the die area goals met, and all
12 steps pass: the crossing report (21,436 rows in six sessions), flat timing of the hierarchy in
both modes at both corners, the clock targets (insertion, skew, utilization) at both corners, the
divider-phase simulation on the RTL and the final netlists, scan shift, four-state simulation and
the floorplan check. `signoff/pending` is empty. The README's figures come from `signoff_18`
unless a row names another run.

The run started from commit a2e7ffd, and its worktree moved to d34565a at 15:53, before any stage
had read the one file that d34565a changes (the top's ECO script); the record says so.

The closure came in steps recorded in `runs/`: the clock rework's whole runs `signoff_12` to
`signoff_17` (the last, commit 18c8674, signed off at both levels and passed the crossing report,
but missed flat timing and the skew within clk_meas), and the trial of the top's final ECO on the
layout of `signoff_16` (`runs/sqm_eco_ports_5_trials.rst`). The top's ECO now times its ports
against the mean clock arrival over both levels as well as its own (the top's sign-off, with the
partitions as macros, counts its port budgets from the top's registers, whose mean the root
registers pull early, while flat timing counts over the partitions' flops too), trims hold delay
cells on input ports' paths to the least that keeps the margin, caps each register delay chain at
its room and runs its registers pass twice.

Release 1.0 (commit 95592f3, `signoff_10`) is superseded; it missed the skew, flat timing and
crossing targets.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass on the RTL and the final netlists | all | sign-off bench checks: partition 14 of 14, top 15 of 15 items; gate-level runs 20 of 20 at each level in `signoff_10` | `signoff_18`, `signoff_10` |
| All bench runs together | under 40 s | top 30.0 s for ten runs, partition 33.8 s for ten | sign-off bench checks on commit 54d494f |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,427 | bench run workload, `signoff_5` |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload, `signoff_5` |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload, `signoff_5` |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; #5 survives with a written equivalence proof | mutation run of 22 December 2026 on commit 54d494f |
| Mutants caught, all / control, top | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; #20 and #21 survive with written equivalence proofs | mutation run of 22 December 2026 on commit 2314980 |
| Line and branch coverage of the RTL by the bench | 90% each | passes (3 of 3 items) | `signoff_6` |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,102 at `NUM_TAPS` 5, the nearest of 5 to 8 | `signoff_5`; `runs/num_taps.rst` for the choice |
| Partition utilization, 2:1 outline | 56% | 56.0% placed, 62.3% final; die area 1,902,000 um2 against the goal of 1,902,000; top 11,581,500 um2 against 11,581,500 | `make check-clock-targets` and sign-off goals in `signoff_18` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_5` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | +0.057 ns after the tree, -0.272 ns on the global routes | `sqm_corr_route_4` |
| Placed slack, top clk_core, ideal clocks | -0.29 ns | +0.295 ns | `sqm_top_route_5`, placement |
| Routed setup, every corner | met | partition +0.138 ns, top +0.082 ns at the slow corner, each level alone | `signoff_18` |
| Routed hold, every corner and mode | met | partition +0.062 ns, top +0.047 ns, each level alone | `signoff_18` |
| Slew, capacitance, fanout, clock slew, port skew | within the limits | pass at both levels (19 of 19 items each); clock pin slew at most 121 ps at the typical corner (flow final stage) | `signoff_18` |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | slow corner: clk_core 4.788 ns, clk_meas 4.892 ns; fast 2.038 and 2.096 ns (met) | `make check-clock-targets` in `signoff_18` |
| Skew within a clock | 0.6 ns | slow corner: clk_core 0.499 ns, clk_meas 0.448 ns, clk_smp 0.435 ns, hclk 0.399 ns; fast at most 0.430 ns (all met); the 11 registers on the dividers' clock root listed apart | `make check-clock-targets` in `signoff_18` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | all 6 sessions met, 21,436 rows; flat crossing skews 0.500 ns (clk_meas) and 0.478 ns (clk_smp) at the slow corner | `make check-crossings` and `make check-clock-targets` in `signoff_18` |
| Flat timing of the hierarchy, both modes | met | all 4 sessions met: func slow setup +0.044 ns, func fast hold +0.030 ns, shift hold +0.041 ns slow and +0.032 ns fast | `make check-flat-timing` in `signoff_18` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | `signoff_18` |
| Power with the workload's activity | stated | partition 92.5 mW; top 382.5 mW with its partitions and SRAMs, at sign-off's power corner | `signoff_18` |
| DRC, LVS, antennas, levels | clean | pass at both levels | `signoff_18` |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review tables, the bit-accurate
  model with its generated cases, the full RTL of both levels at `NUM_TAPS` 5, and the
  self-checking bench, which passes every run on the RTL and on the final netlists.
- The clock distribution as a written design, with its stages derived from the kit's wire RC and
  the slow corner's buffer delays, reviewed (rows K1 to K10; all but K6, the OCV budget taken from the latest sinks, passed in `signoff_18`).
- The back-end flow of both levels to GDS, driven by make with a database after each stage. It
  estimates and extracts with sign-off's wire capacitance at each corner, stops on router
  violations, on wires that do not start at a pin (RCX-0114) and on any net whose wire does not
  join all its pins (both seen to stop on the three open nets of the earlier ECO), and writes each
  partition timing view in a session of its own.
- Both levels sign off with the reworked clock distribution: **SIGNOFF PASS** at `sqm_corr`
  (29 checks) and `sqm_top` (30 checks, DRC, LVS, `levels` and clock slew among them) in both
  modes (`signoff_18`, commit d34565a; first in `signoff_17`, commit 18c8674).
- The crossing report, flat timing of the hierarchy and the clock targets pass at both corners
  and in both modes (`signoff_18`).
- The routed ECO is incremental: it routes only the nets that it changed, holds every other wire,
  releases held nets named in a trial's violations, and stops on router violations, open nets and
  RCX-0114; antennas get passes of their own (`runs/signoff_9.rst`: 38 and 45 nets, 0 violations).
- Insertion delay from the top's clock pin to the partitions' flops and SRAMs is within 5.1 ns at
  the slow corner (4.788 and 4.892 ns, `signoff_18`), and the skew within every clock and both
  flat crossing skews are within 0.6 ns: the trees are built and measured at the
  slow corner alone, the partitions' two trees are matched, the partition pins are balanced on
  the extracted wires in the top's ECO, and the top's own registers are delayed into the window
  of the partitions' flops there.
- The top's DRC band of `signoff_5` is explained (a kit SRAM pin box off the 5 nm grid, inside the
  partition), and the GDS merge takes each cell's layout once.
- Mutants #13 and #91 at the top are caught by a directed case (`cmc_wrap`) and a bench check of
  the read port's latency, and #14 in the partition by a scan-capture check; #20 and #21 at the
  top and #5 in the partition keep written equivalence proofs in the test plan.
- The divider restart's longest periods (5 and 7 clk_core cycles) are checked by the
  divider-phase simulation, which fails on the earlier 6 and 8.
- `make handoff` builds the hand-off views (GDS, LEF, Liberty per level, mode and corner, netlists
  with and without supplies, SPEF, SDC as written and as sign-off resolved it, crossing report,
  divider-phase result, runs table, manifest), and `make check-handoff` reads each back. On the
  release run's build, `make handoff HANDOFF_RUN=signoff_18` wrote 87 files and `make
  check-handoff` passed 172 of 172 read-back checks; the read-back fails on a Liberty view cut to
  half its length, a halved LEF, a missing SPEF and an open supply pin.
- The project's own simulations and checks, each seen to fail once on a bad input: scan shift,
  divider phase on the RTL and the final netlists, four-state reset, floorplan and scan, crossing
  report, flat timing and clock targets. The clock targets check finds the registers on the clock
  root by their clock path and lists the earliest and latest sinks of each tree.
- `make signoff` runs the partition's sign-off beside the top's build with pinned thread counts.
- `.ci/run` passes all 11 steps of `make ci` in 680 s on commit 93639a7, the merge of release
  2.0, from a fresh clone with an empty build folder and an empty home.

Open:

- The integration notes keep the figures of `signoff_11` (release 1.0); they are not yet
  measured again on `signoff_18`.
- The release run shared the machine with two other runs for its first two and a half hours;
  the wall time of `make signoff` alone on the machine is not measured for commit d34565a
  (`signoff_17`, alone until 14:43, reached the partition's GDS in 2,854 s against 3,613 s).
- Flat setup at the slow corner is met with +0.044 ns on clk_core (`signoff_18`), the thinnest
  margin of the hierarchy.
- Review row K6 is open: the specification's OCV budget uses the mean tree latency, not the
  latest sinks; the measured targets above are met without that change.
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
ends with a line `ci: N passed, M failed`. On commit 93639a7 it passed all 11 steps in 680 s,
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
wall time is in the run records. The release run `signoff_18` took 17,222 s, within the five-hour
target, with `signoff_17` and a trial sharing the machine for its first two and a half hours:
partition GDS 3,613 s, its sign-off 2,635 s beside the top's build of 11,850 s, the top's
sign-off 641 s with the simulations beside it, and the own checks 1,011 s after it. The rework's
`signoff_17` (commit 18c8674) took 12,473 s with a
second whole run sharing the machine for its last two hours: partition GDS 2,854 s, its sign-off
2,089 s beside the top's build of 7,729 s, the top's sign-off 802 s with the simulations beside
it, and the own checks 1,024 s after it. `signoff_16` on branch `clock-rework` took
10,431 s: partition GDS 3,058 s, its sign-off 2,071 s beside the top's build of 5,953 s, the
top's sign-off 577 s with the simulations beside it, and the crossing, flat timing and clock
targets checks 775 s after it.
