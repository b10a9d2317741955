# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs. The specification, interface, integration
notes, test plan and design review are in `doc/`.

![The routed top of sqm_top_route_7: four partitions along the south edge, the strip with its SRAMs above](runs/sqm_top_routed.png)

## State

Both levels are built to GDS from the frozen RTL (with two post-freeze RTL changes, below).
Nothing is signed off. The clock distribution was written anew in the specification (section
Clocks and the budget under Budgets) and reviewed (`doc/design_review.rst`, rows K1 to K10, most
of them open).

The partition's latest layout is `sqm_corr_route_4` (`runs/sqm_corr_route_4.rst`), the first with
the new partition trees: its clk_core tree reaches its latest sink at 2.054 ns with 0.400 ns of
skew, against 2.636 and 0.678 ns before, and clk_core meets setup as routed without an ECO. Its
whole sign-off run `signoff_6` (`runs/signoff_6.rst`) passes DRC, LVS, equivalence, crossings,
gate-level runs and the die area goal, and fails setup by 0.227 ns on four read-port endpoints,
shift-mode hold by 0.015 ns on four NCO inputs at the fast corner, and clock fanout (16 against 8)
on ten gated branches. Its ECO was stopped because its detailed route did not converge, so the
layout is the routed one. The flow has since changed for each of the three misses (commits
d85b96a, f0c9279 and 2627ba2), judged on the global routes of a trial but not routed yet.

The top's latest signed-off layout is still `sqm_top_route_5` with `signoff_5`
(`runs/signoff_5.rst`), built against the earlier partition. The off-grid Metal1 pin band in its
DRC is explained: it is drawn so in the kit's 64x64 SRAM cell, and the top checks inside the
partition only while the partition has no passing run of its own. A new top, `sqm_top_route_7`
against `sqm_corr_route_4`, is routed with the root clock and trunks kept from repair, delay cells
before `hrdata`, stronger kept feeds and kept delay cells fed again after scan stitching
(`runs/sqm_top_route_7.rst`, and the picture above). The flow reads setup met at the slow corner
and hold 0.041 ns short at the fast corner on 4 endpoints, whose ECO was stopped; the two clock
pins of each partition came out of routing 0.48 to 0.64 ns apart, so that clk_meas reaches the
partition flops at about 5.21 ns. The first checks of its sign-off run `signoff_7` pass setup and
every electrical limit and miss hold by 0.022 ns on one path; the rest of that run had not ended
when this was written.

Every miss stands in `signoff/pending` with its figure, and figures below name the run that made
them. `sqm_corr_route_4` was built with the RTL of commit 50c666a and the flow of commit 806c11e
(3c91f12 from its ECO on); the records were written on commit c3df5be and after.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass on the RTL and the final netlists | all | partition 14 of 14 on the RTL (commit 54d494f), 13 of 13 and 18 of 18 gate-level before the scan-capture run was added (`signoff_6`); top 15 of 15 on the RTL (commit 54d494f), 14 of 14 and 18 of 18 gate-level before `cmc_wrap` (`signoff_5`) | as named |
| All bench runs together | under 40 s | top 30.0 s for ten runs, partition 33.8 s for ten | sign-off bench checks on commit 54d494f |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,427 | bench run workload, `signoff_5` |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload, `signoff_5` |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload, `signoff_5` |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20; #5 survives with a written equivalence proof | mutation run of 22 December 2026 on commit 54d494f |
| Mutants caught, all / control, top | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; #20 and #21 survive with written equivalence proofs | mutation run of 22 December 2026 on commit 2314980 |
| Line and branch coverage of the RTL by the bench | 90% each | passes (3 of 3 items) | `signoff_6` |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,102 at `NUM_TAPS` 5, the nearest of 5 to 8 | `signoff_5`; `runs/num_taps.rst` for the choice |
| Partition utilization, 2:1 outline | 56% | 56.1% placed (CI's floorplan check on commit e5400a7), 60% final in `sqm_corr_route_4`; die area 1,902,000 um2, the goal (`signoff_6`) | as named |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_5` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | +0.057 ns after the tree, -0.272 ns on the global routes | `sqm_corr_route_4` |
| Placed slack, top clk_core, ideal clocks | -0.29 ns | +0.295 ns | `sqm_top_route_5`, placement |
| Routed setup, every corner | met | partition -0.227 ns at the slow corner (4 read-port endpoints), clk_core met (`signoff_6`); top met (first checks of `signoff_7` on `sqm_top_route_7`) | as named |
| Routed hold, every corner and mode | met | partition -0.015 ns in shift mode at the fast corner (4 NCO inputs, `signoff_6`); top -0.022 ns at the fast corner (one scan-data path) and -0.020 ns in shift mode at the slow corner (one front-end input), the hrdata miss of `signoff_5` gone (first checks of `signoff_7`) | as named |
| Slew, capacitance, fanout, clock slew, port skew | within the limits | partition: clock fanout 16 against 8 on ten gated branches (`signoff_6`); top passes, the kept feed included (first checks of `signoff_7`) | as named |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | clk_core 5.364 ns, clk_meas 5.591 ns at the slow corner with the earlier partition; the partition trees of `sqm_corr_route_4` reach their latest sinks 0.58 ns (clk_core) and 0.34 ns (clk_meas) sooner | `make check-clock-targets` on `sqm_top_route_5`; `sqm_corr_route_4` |
| Skew within a clock | 0.6 ns | slow corner: clk_core 0.985 ns (registers on the clock root set apart), clk_smp 0.461 ns, clk_meas 1.722 ns, hclk 0.364 ns; partition trees 0.400 ns and 0.393 ns in `sqm_corr_route_4` | `make check-clock-targets` (commit 3578126) on `sqm_top_route_5` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 5 of 6 sessions miss: partition slow setup -0.208 ns, top slow clk_smp to clk_core setup -0.012 ns and skew 0.956 ns, flat slow setup -1.114 ns | `make check-crossings` on `sqm_top_route_5` |
| Flat timing of the hierarchy, both modes | met | func slow clk_core -1.114 ns (1,016 endpoints) and clk_meas -0.107 ns; shift hold -0.132 ns slow and -0.006 ns fast | `make check-flat-timing` on `sqm_top_route_5` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | `signoff_5` |
| Power with the workload's activity, typical corner | stated | partition 79.6 mW (`signoff_6`); top's own cells and SRAMs 12.4 mW (`signoff_5`); about 331 mW for the block, an estimate from the two | as named |
| DRC, LVS, antennas | clean | partition clean (`signoff_6`); top antennas pass, LVS passes but for the partition's inside, and DRC fails on a Metal1 pin box of the kit's 64x64 SRAM cell drawn off the 5 nm grid, which the top checks only while the partition has no passing run (`signoff_5`) | `signoff_6`, `signoff_5` |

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
- The partition as routed in `sqm_corr_route_4` passes DRC, LVS, routing, antennas, the grid, IR
  drop, crossings, clocks, constraints, equivalence, gate-level runs, coverage, mutants and the
  die area goal (`signoff_6`).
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
  on the build of `sqm_corr_route_3` and `sqm_top_route_5`, and the read-back fails on a halved
  LEF, a missing SPEF and an open supply pin.
- The project's own simulations and checks, each seen to fail once on a bad input: scan shift,
  divider phase on the RTL and the final netlists, four-state reset, floorplan and scan, crossing
  report, flat timing and clock targets. The clock targets check finds the registers on the clock
  root by their clock path and lists the earliest and latest sinks of each tree.
- `make signoff` runs the partition's sign-off beside the top's build with pinned thread counts.
- `make ci` passes all 11 steps in 912 s on commit 5525c89, run by `.ci/run` from a checkout
  with an empty build folder and an empty home.

Open:

- The partition misses setup by 0.227 ns on four read-port paths into `lti_rdata`, shift-mode
  hold by 0.015 ns on four NCO inputs, and clock fanout on ten gated branches (`signoff_6`). The
  flow has a change for each (a 1.0 ns limit on data edges with hold repair on the global routes,
  a shift hold pass, a fanout split after the tree), judged on the global routes of a trial only.
- The routed ECO is not incremental: its detailed route takes every net from its guide again, and
  on `sqm_corr_route_4` it did not converge (46,600 violations after three iterations). The ECO
  now also routes the nets of swapped pins, which the earlier change list missed (one of the three
  earlier open nets; the other two came out of the whole-block route, cause not found). The top's
  ECO on a trial build against the earlier partition ended with 250 violations, which the flow now
  stops on. Procedures that route only the ECO's nets and hold every other wire exactly are in
  `flow/lib/eco_route.tcl`, tested on a repeat of the partition's ECO (0 violations, 0 opens, every
  other wire identical, 49 minutes), but the ECO stage does not use them yet, and antenna repair
  after them is not done.
- The top routed against `sqm_corr_route_4` (`sqm_top_route_7`) has only the first checks of its
  sign-off run (`signoff_7`): two small hold misses. Its DRC, LVS and `levels` are not judged, and
  they will look inside the partition while the partition has no passing run. Its flow figures
  show the partition pins 0.48 to 0.64 ns apart after routing (review row K1).
- Clock targets, crossings and flat timing miss as listed in `signoff/pending`; the review rows
  K1 to K8 are the design work left on the distribution (trunk layers and post-route pin balance,
  finer balancing steps, the top's share of OCV in the partition's constraints, the registers on
  the clock root).
- The new bench runs (`cmc_wrap` at the top, the scan-capture check in the partition's list) have
  not run on the final netlists yet; the scan-capture check is not in the top's list, whose
  sign-off configuration gives scan_clk no period.
- The top's DRC leaves out the kit's extra rule decks and density (`decks.extra_rules` is false
  above 10,000 cells); density is checked at neither level, and the block carries no metal fill.
- The block's supply straps are on TopMetal2, the kit's top layer, so the chip can feed them only
  along their own layer; the integration notes give an estimate of the drop when they are fed at
  their ends, which sign-off does not model.
- No release: no `make signoff` from a clean checkout has run on the current flow.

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
ends with a line `ci: N passed, M failed`. On commit 5525c89 it passed all 11 steps in 912 s,
run by `.ci/run` in a fresh checkout with an empty build folder and home, while the top's build
shared the machine.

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

A full `make signoff` takes several hours. The partition reached its routed database in 7,014 s
with 8 threads while other runs shared the machine (`sqm_corr_route_4`, 5,611 s of it in
detailed routing and its antenna rounds), and the top took about 140 minutes with 6 threads
(`sqm_top_route_5`). The partition's sign-off run took about 87 minutes with 4 jobs beside the
top's build (`signoff_6`), DRC finishing last, and the top's takes about an hour with 6 jobs once
its DRC and LVS can take the partition as a black box, which needs a passing partition run. No
`make signoff` has yet run whole on the current flow, so the five-hour target is not shown.
