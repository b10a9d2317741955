# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs. The specification, interface, integration
notes, test plan and design review are in `doc/`.

![The routed top: four partitions along the south edge, the strip with its SRAMs above](runs/sqm_top_routed.png)

## State

Both levels have been taken to GDS. The partition has a whole sign-off run in both modes on record
(SIGNOFF FAIL, with DRC and LVS passing); the top's whole run had printed every check but DRC
when these records were written, and its verdict is not on record. The RTL is frozen at commit
95d936e (see below). The layouts on record were built from the RTL of commit 3301995, which
differs from the frozen RTL in one line of the partition channel; they must be built again from
the frozen RTL. Nothing is signed off, and every item that failed stands in `signoff/pending`
with its figure. The run records are `runs/sqm_corr_route_1.rst`, `runs/sqm_top_route_1.rst`
and `runs/signoff_1.rst`.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.
Layout figures are from the routed runs `sqm_corr_route_1` (flow of commit 1e5960c) and
`sqm_top_route_1` (flow of commit 7017138), on the RTL of commit 3301995.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass, RTL, both levels | all | 13 of 14 at the top and 12 of 13 in the partition on the layouts' RTL (merge fails); 14 of 14 with the frozen RTL | sign-off bench check in `sqm_top.full` and `sqm_corr.full`; bench run on the freeze commit |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,409 | bench run workload |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all modules / control logic, top | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 on the frozen RTL (one more proved equivalent, one set aside) | sign-off mutants check (`--only coverage,mutants` on commit 95d936e) |
| Mutants caught, all modules / control logic, partition | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 on the frozen RTL | sign-off mutants check (`--only coverage,mutants` on commit 95d936e) |
| Line and branch coverage of the RTL by the bench | 90% each | 99.0% and 97.9% in the partition, 99.0% and 97.7% at the top, on the frozen RTL | sign-off coverage check (`--only coverage,mutants` on commit 95d936e) |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,042 at `NUM_TAPS` 5, the nearest of 5 to 8 | synthesis of commit 3301995; `runs/num_taps.rst` for the choice |
| Top cells of its own logic | about 14,000 (size bar 42,000) | 14,946 | synthesis of commit 3301995 |
| Partition utilization, 2:1 outline | 56% | 52.5% placed, 56.9% final | `make check-clock-targets` on `sqm_corr_route_1` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_1` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | -0.270 ns | `sqm_corr_place_4` |
| Placed slack, top clk_core and clk_meas | -0.29 ns and -1.14 ns | +0.116 ns and +1.855 ns | `sqm_top_route_1`, placement |
| Placed slack, top clk_smp and hclk | -0.57 ns, bound | -0.870 ns (a func-mode scan path), +7.374 ns | `sqm_top_route_1`, placement |
| Routed setup, slow corner | met | partition -0.998 ns (358 endpoints), top -3.316 ns (11) | sign-off slack check |
| Routed hold, every corner | met | partition met in func, -0.063 ns in shift; top -0.082 ns in func (one scan path), -2.85 ns in shift | sign-off slack check |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | clk_core 5.030 ns, clk_meas 5.596 ns | `make check-clock-targets` |
| Skew within a clock and across crossings | 0.6 ns | within the partition's trees 0.48 and 0.41 ns; top clk_core 4.28 ns (the root group), clk_meas 1.47 ns | `make check-clock-targets` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 5 of 6 sessions miss; flat clk_meas to clk_core setup -1.822 ns | `make check-crossings` |
| Flat timing of the hierarchy, final netlists and SPEF, both modes | met | func slow: clk_core -3.485 ns (4,413 endpoints), clk_meas -0.305 ns; func fast: 3 endpoints; shift slow: 19,515 endpoints | `make check-flat-timing` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | sign-off ir check |
| DRC, LVS, antennas | clean | partition: LVS, DRC and routing rules pass, one antenna net; top: antennas and routing rules pass, LVS stops on the partition not yet signed off, DRC not finished | sign-off |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review table, the bit-accurate
  model with its generated cases, the full RTL of both levels at `NUM_TAPS` 5, and the
  self-checking bench, which passes 14 of 14 items on the frozen RTL.
- Placed timing within 5% of the period on clk_core and clk_meas at both levels
  (`sqm_corr_place_4`, `sqm_top_route_1`).
- The back-end flow of both levels to GDS, driven by make with a database after each stage:
  clock trees (the partition's two trees padded together, the top's trunks with a tap beside
  each partition and a gate copy for each tap region), hold repair, global and detailed routing
  with antenna diodes, an ECO stage, fill without decap cells, GDS, and the partition's abstract
  with one corner a session.
- Both levels routed with no router violations: the partition in `sqm_corr_route_1`, the top in
  `sqm_top_route_1`, and a whole sign-off run of the partition in both modes (`sqm_corr.full`).
- The project's own checks in `make signoff`, each seen to fail once on a bad input: the scan shift
  simulation passes through all 20 chains of the final netlists with 0 in every synchronizer flop,
  the divider-phase simulation passes on the RTL and on the final netlists with their trees, and
  the four-state reset simulation passes on the RTL and the synthesized netlists. The crossing
  report, flat timing and the clock and utilization check run and report the misses below.

Open:

- The layouts on record predate the freeze by one line of the partition channel (a slot started on
  its last chip had its NCO words applied twice, found by a new bench test). Both levels must be
  built again from the frozen RTL, and the bench's merge run fails on the layouts' RTL until then.
- `make ci` fails one of its 11 steps on commit 5dfa8f3: the floorplan check, on the partition's
  placed utilization of 52.5% against 56% within 2 points.
- Surviving mutants without a better test: at the top a code-phase start on the last chip of
  partition 3 (`shadow_last` stuck at 0), a dump tag load (`u_dump.load[0]` stuck at 1), the
  command unit's `window_req`, a history request gate enable and a prefix adder's propagate bit;
  in the partition the integration unit's `read_valid`, the SRAM wrapper's test mode, the NCO
  load's `accept` and a correlator bank's clock gate enable (`high_run`). The test plan gives
  `read_valid` and `accept` as changes that no pin can observe, with the reasoning.
- Routed setup misses at both levels. In the partition (-0.998 ns) a weak gate drives a long net
  and the tree's skew (0.48 ns) costs the rest; a sizing ECO on the routed database could not be
  routed (DRT-1010). At the top every clk_core miss touches the divider's root group, which the
  clock unit clocks 4 ns ahead of the trees: `div_sync` is sampled there and its budget counts
  from the trees, and hold delay cells for root-to-tree paths slow the divider. The RTL must
  register what crosses between the root group and the trees.
- Routed hold misses in shift mode at the top (-2.85 ns): the hclk tree is 3.6 ns shorter than the
  family's and nothing balances them when every root carries scan_clk. The top's scan_en reaches
  the partitions 13.9 ns late in shift mode.
- Flat timing of the hierarchy misses widely: 4,413 clk_core endpoints at the slow corner in func
  mode and 19,515 in shift mode. At the top the partitions' clk_meas pins are reached 0.40 to
  0.55 ns after their clk_core pins (budget 0.10 ns), which every clk_meas to clk_core crossing
  inside a partition loses, and the crossing report misses in 5 of its 6 sessions.
- The gate-level simulations fail at both levels with random initial states: the aligner's
  assertion sees two sample steps in consecutive cycles, so a register on the sample strobe's path
  is not reset.
- Clock targets: clk_meas insertion 5.596 ns against 5.1, skew within trees above 0.2 ns at both
  levels, the partitions' pins reached at 2.6 to 3.2 ns against 2.4, and the partition's placed
  utilization 52.5% against 56%.
- The top's electrical limits (slew up to 5.19 ns on the nets of the diodes beside partition
  pins, capacitance over on 38 pins, fanout 16 on two clock buffers), the partition's (slew on 9
  pins, capacitance on 8), one antenna net in the partition, and reset crossings between hclk
  and clk_core without entries at the top.
- The top's clk_smp at placement (-0.870 ns, bound -0.57 ns), on a func-mode scan path from a
  lockup latch that the chain stitching placed about 2,000 um from the register after it.
- The top's whole sign-off run: its LVS stopped because the partition is not yet signed off, and
  its DRC decks on the flattened top were still running when these records were written, so the
  top has no verdict on record.
- Every open item stands in `signoff/pending` with its figure. The routed records are in
  `runs/sqm_corr_route_1.rst` and `runs/sqm_top_route_1.rst`.

## RTL freeze

The RTL is frozen at commit 95d936e. After the freeze an RTL change needs a reason from a run
report, a review finding or a failing test, and its commit message names it. The specification
derives the partition outline (1950.24 by 975.24 um) and the top die (7876.32 by 1470.42 um)
from the frozen RTL's synthesized area, in its section on the RTL freeze.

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
ends with a line `ci: N passed, M failed`. On commit 5dfa8f3 it passed 10 of its 11 steps in 936 s and failed the
floorplan check on the partition's placed utilization (52.5% against 56% within 2 points). That
run was made in a clone whose build folder held the partition's synthesis and placement from a
first attempt on commit df82529, stopped because its floorplan check pulled the partition's
routing into CI (fixed in 5dfa8f3).

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make gds` | both levels to GDS: clock trees, hold, global and detailed routing, ECO, final, GDS, with the partition's abstract between them |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each, then every own check; the last line counts them |
| `make check-crossings check-flat-timing check-clock-targets` | the crossing report, flat timing of the hierarchy, and utilization, skew and insertion delay, on the sign-off runs' outputs |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on the RTL and the final netlists |
| `make pictures pictures-routed` | the placed and routed layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A full `make signoff` takes several hours: on 15 cores the partition reached GDS in about 75
minutes (51 of them in detailed routing) and the top in about 75 minutes.
