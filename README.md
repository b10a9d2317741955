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

Both levels are built to GDS from the frozen RTL (with two post-freeze RTL changes, below), and
the flow now times and extracts the slow corner with 1.12 and the fast corner with 0.88 times the
nominal wire capacitance, as sign-off does. The partition's latest layout is `sqm_corr_route_3`
(`runs/sqm_corr_route_3.rst`), and the top's is `sqm_top_route_5`, built against that partition's
abstract (`runs/sqm_top_route_5.rst`). Their whole sign-off runs in both modes are in
`runs/signoff_5.rst`, with a second whole run of the partition after its setup ECO.

Nothing is signed off. As routed, the partition passes everything but setup, which misses by
0.146 ns on 10 endpoints (the NCO words into the shadow registers). Its ECO, which `make` now
runs, repairs setup by sizing, and then setup, hold, slew and capacitance pass, but the ECO's
routing left three nets open, each with its driver apart (routing, parasitics and LVS fail). The
top passes setup, functional hold, antennas and the rest, fails shift-mode hold by 0.070 ns on
three AHB read-data endpoints, the capacitance of one kept feed buffer (337.8 fF against 300) and
DRC (Metal1 pin shapes off grid along one band over the partitions), and its LVS did not take the
partition as clean. Commit f79fc20 gives the kept feed buffers more
drive, which no build has carried yet; a larger hold margin for the whole shift pass stopped at
the buffer limit (`sqm_top_route_6`). The top's `levels` check stays open until the partition
passes. Every failed item stands in `signoff/pending` with its figure, and figures below name the
run that made them. The partition layout was built with the RTL of commit 50c666a and the flow
of commits 50c666a to 78e5b52, the top layout with the flow of commits 2b1e689 to 78e5b52; the
records were written on commit f79fc20 and after.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass on the RTL and the final netlists | all | partition 13 of 13 and 18 of 18 gate-level; top 14 of 14 and 18 of 18 gate-level | `signoff_5` |
| All bench runs together | under 40 s | 34.2 s for the nine runs (33.0 s in the partition's check) | signoff bench on commit 2185752 |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,427 | bench run workload, `signoff_5` |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload, `signoff_5` |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload, `signoff_5` |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | `signoff_5` |
| Mutants caught, all / control, top | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `signoff_5` |
| Line and branch coverage of the RTL by the bench | 90% each | partition 98.98% and 97.88% | `signoff_5` |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,102 at `NUM_TAPS` 5, the nearest of 5 to 8 | `signoff_5`; `runs/num_taps.rst` for the choice |
| Partition utilization, 2:1 outline | 56% | 55.7% placed, 60.8% final | `make check-clock-targets` on `sqm_corr_route_3` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_5` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | -0.033 ns at 1.12 times the wire capacitance | `sqm_corr_route_3`, placement |
| Placed slack, top clk_core, ideal clocks | -0.29 ns | +0.295 ns | `sqm_top_route_5`, placement |
| Routed setup, slow corner | met | partition -0.146 ns (10 endpoints), met after its ECO; top met | `signoff_5` |
| Routed hold, every corner and mode | met | partition met before and after its ECO; top -0.070 ns in shift mode at the slow corner (3 endpoints) | `signoff_5` |
| Slew, capacitance, clock slew, port skew | within the limits | partition met; top one kept feed buffer at 337.8 fF against 300 | `signoff_5` |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | clk_core 5.364 ns, clk_meas 5.591 ns, slow corner | `make check-clock-targets` on `sqm_top_route_5` |
| Skew within a clock | 0.6 ns | slow corner: clk_core 4.592 ns (root registers counted, see below), clk_smp 0.461 ns, clk_meas 1.722 ns, hclk 0.364 ns | `make check-clock-targets` on `sqm_top_route_5` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 5 of 6 sessions miss: partition slow setup -0.208 ns, top slow clk_smp to clk_core setup -0.012 ns and skew 0.956 ns, flat slow setup -1.114 ns | `make check-crossings` on `sqm_top_route_5` |
| Flat timing of the hierarchy, both modes | met | func slow clk_core -1.114 ns (1,016 endpoints) and clk_meas -0.107 ns; shift hold -0.132 ns slow and -0.006 ns fast | `make check-flat-timing` on `sqm_top_route_5` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | `signoff_5` |
| DRC, LVS, antennas | clean | partition clean before its ECO, three open nets after it; top antennas pass, LVS passes but for the partition's inside, which it did not take as clean from a partition run that ended FAIL; top DRC fails on Metal1 pin shapes off the 5 nm grid (8,192 markers and more) | `signoff_5` |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review table, the bit-accurate
  model with its generated cases, the full RTL of both levels at `NUM_TAPS` 5, and the
  self-checking bench, which passes every run on the RTL and on both levels' final netlists in
  34.2 s for its nine runs.
- Placed timing within 5% of the period on every clock at both levels.
- The back-end flow of both levels to GDS, driven by make with a database after each stage. It
  estimates and extracts with sign-off's wire capacitance at each corner, and its ECO stages
  repair the routed partition's setup by sizing and the routed top's hold at the fast corner.
- The partition as routed (`sqm_corr_route_3`, `signoff_5`): everything passes but setup (DRC,
  LVS, antennas, routing, the grid, IR drop, crossings, slew and capacitance, hold, equivalence,
  gate-level runs, coverage and mutants). After its ECO, setup and hold pass as well.
- At the top (`sqm_top_route_5`, `signoff_5`): setup in both modes, functional hold at every
  corner, macro views, antennas, crossings, clock slew and port skew, with bench, gate-level runs,
  coverage, mutants, equivalence, IR drop and the constraints.
- The project's own simulations, each seen to fail once on a bad input: the scan shift simulation
  through all 20 chains of the final netlists, the divider-phase simulation on the RTL and on the
  final netlists with their trees, and the four-state reset simulation on the RTL and the
  synthesized netlists all pass. The floorplan and scan check passes on both placed levels.
- `make ci` passes all 11 steps in 1,114 s on commit defd14c, run by `.ci/run` from a checkout
  with an empty build folder and an empty home.

Open:

- The partition's ECO left three nets open (`_02781_`, `_22310_`, `net21555`): each driver's
  Metal1 pin does not reach its loads, though the ECO's detailed route ended with no violation,
  so routing, parasitics and LVS fail after the ECO. Its detailed route took every net again from
  its guide, so the whole layout's wires moved. Before the ECO the same layout misses setup by
  0.146 ns on 10 endpoints (the NCO words into the shadow registers), and `make` now runs the ECO.
- The top misses shift-mode hold by 0.070 ns on three AHB read-data endpoints at the slow corner,
  and one feed buffer of a kept delay cell carries 337.8 fF against 300. The feed buffer is
  stronger in the flow since commit f79fc20, which no build has carried yet, and a 0.25 ns margin
  for the whole shift hold pass stopped at the buffer limit. The top's `levels` check stays open
  while the partition fails, and the top must be built again against the partition's final
  abstract once the partition passes. The top's DRC fails on Metal1 pin shapes off the 5 nm grid
  along one band across all four partitions (8,192 markers and more), which the top's DRC of
  `signoff_4` did not show; the cause is not known yet.
- The top's DRC leaves out the kit's extra rule decks and density (`decks.extra_rules` is false
  above 10,000 cells, as at a release); on the 11.6 mm2 die three of those decks had not ended
  after three and a half hours.
- The crossing report, flat timing and the clock targets, run on `sqm_top_route_5` with the
  partition before its ECO, miss as listed in the table. The flat misses are mostly crossings
  between clk_meas and clk_core inside the partitions, which lose the pins' skew. The clocks reach
  the partitions' flops in up to 5.591 ns against 5.1 ns, and the partitions' trees have 0.68 ns
  (clk_core) and 0.39 ns (clk_meas) of skew against 0.2 ns. clk_core's skew of 4.592 ns counts the
  registers on the clock root (earliest 0.763 ns), which the check set apart on
  `sqm_top_route_4` and not on this layout; the cause is not looked into yet.
- Surviving mutants without a better test: at the top a CMC compare fold (#13), the read port's
  request valid (#20), the divider's start (#21) and the window request's response (#91); the test
  plan gives the reasoning for each.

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
ends with a line `ci: N passed, M failed`. On commit defd14c it passed all 11 steps in 1,114 s,
run by `.ci/run` in a fresh checkout with an empty build folder and home, while sign-off runs
shared the machine.

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make gds` | both levels to GDS: clock trees, hold, global and detailed routing, ECO, final, GDS, with the partition's abstract between them |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each, then every own check; the last line counts them |
| `make check-crossings check-flat-timing check-clock-targets` | the crossing report, flat timing of the hierarchy, and utilization, skew and insertion delay, on the sign-off runs' outputs |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on the RTL and the final netlists |
| `make pictures pictures-routed` | the placed and routed layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A full `make signoff` takes several hours. The partition reached GDS in 83 minutes with 12
threads (`sqm_corr_route_3`, 67 of them in detailed routing and its antenna rounds) and its
routed ECO took another 39 with 8; the top took about 140 minutes with 6 threads while other
runs shared the machine (`sqm_top_route_5`). The partition's sign-off run takes about 100
minutes, 90 of them in DRC, and the top's about an hour with 6 cores, since the top's DRC and LVS
take the partition as a black box once the partition's own run has passed both.
