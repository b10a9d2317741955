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

Both levels were built again to GDS from the frozen RTL (the top with one post-freeze RTL change,
below) and each was given a whole sign-off run in both modes (`runs/signoff_2.rst`). The
partition's run is complete; the top's had printed every check but DRC when these records were
written, and its verdict is not yet on record. That top was routed against the partition's
tree-stage abstract and fails LVS. The top was then built again against the partition's final
abstract (`runs/sqm_top_route_3.rst`), and a partial sign-off run of that layout (LVS, macro views,
crossings, slack, clocks, electrical) passes LVS but for the partition's inside, the macro views
and crossings. `signoff/pending` lists the items of that layout for the checks it ran, and of the
whole runs for the rest. Nothing is signed off. The partition fails only setup on one select path and one SRAM output's load; the
top fails LVS, because it was routed against the partition's abstract from its tree stage, and a
set of timing and electrical items. Every failed item stands in `signoff/pending` with its
figure. Figures below come from runs `sqm_corr_route_2` and `sqm_top_route_2` and their sign-off
runs, made on commits 95d936e (partition RTL), e1552fc (top RTL) and the flow commits named in the
run records; the records were written on commit 6651006 and after.

## Targets and results

Each figure names the run that made it; `runs/` holds the records and `runs/runs.csv` the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass on the RTL and the final netlists | all | partition 13 of 13 and 18 of 18 gate-level; top 14 of 14 and 18 of 18 gate-level | second sign-off runs (bench, gatesim) |
| All bench runs together | under 40 s | 75 s, nine runs one after another, built at -O1 | the bench of commit 8d5da3e, timed on its own |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 3,409 | bench run workload (`runs/signoff.csv`) |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed, read from the RTL | specification, sample path |
| Mutants caught, all / control, partition | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | second partition sign-off run |
| Mutants caught, all / control, top | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 (one proved equivalent, one set aside) | second top sign-off run |
| Line and branch coverage of the RTL by the bench | 90% each | partition 99.0% and 97.9%; top passes both | second sign-off runs |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 44,130 at `NUM_TAPS` 5, the nearest of 5 to 8 | `runs/signoff.csv`; `runs/num_taps.rst` for the choice |
| Partition utilization, 2:1 outline | 56% | 55.4% placed, 60.4% final | `make check-clock-targets` on `sqm_corr_route_2` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_route_2` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | -0.07 ns | `sqm_corr_route_2`, placement |
| Placed slack, top clk_core, clk_smp, clk_meas, ideal clocks | -0.29, -0.57, -1.14 ns | +0.484, +1.380, +2.326 ns | `sqm_top_route_2`, placement |
| Routed setup, slow corner | met | partition -1.290 ns (76 endpoints); top -0.487 ns (1) | second sign-off runs |
| Routed hold, every corner and mode | met | partition met; top -0.227 ns func and -1.131 ns shift at the AHB inputs | second sign-off runs |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | clk_core 4.898 ns, clk_meas 5.386 ns | `make check-clock-targets` |
| Skew within a clock | 0.6 ns | slow corner: clk_core 0.529 ns (its 11 root registers, ahead of the balance delay by design, apart), clk_smp 0.458 ns, clk_meas 1.367 ns, hclk 0.648 ns | `make check-clock-targets` |
| Crossings between clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 4 of 6 sessions miss: partition slow -1.369 ns, top clk_smp to clk_core skew 1.07 ns, flat slow -1.385 ns | `make check-crossings` |
| Flat timing of the hierarchy, both modes | met | func slow clk_core -1.277 ns (2,284 endpoints); shift setup met, shift hold -1.346 ns (98) | `make check-flat-timing` |
| Static IR drop per rail | 3% (1.5% a level) | passes at both levels | second sign-off runs |
| DRC, LVS, antennas | clean | partition clean; top antennas and routing rules pass, LVS fails (169 edge faults, one short), DRC see the run record | second sign-off runs |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review table, the bit-accurate
  model with its generated cases, the full RTL of both levels at `NUM_TAPS` 5, and the
  self-checking bench, which passes every run on the RTL and on both levels' final netlists.
- Placed timing within 5% of the period on every clock at both levels.
- The back-end flow of both levels to GDS, driven by make with a database after each stage.
- The partition's whole sign-off run in both modes: DRC, LVS, antennas, routing, the grid, IR
  drop, crossings, equivalence, gate-level runs, coverage and mutants pass.
- The project's own simulations, each seen to fail once on a bad input: the scan shift simulation
  through all 20 chains of the final netlists, the divider-phase simulation on the RTL and on the
  final netlists with their trees, and the four-state reset simulation on the RTL and the
  synthesized netlists all pass. The floorplan and scan check passes on both placed levels.
- `make ci` passes all 11 steps in 1,240 s on commit 16e6fe9, run from a checkout with an empty
  build folder and an empty home.

Open:

- The top of `sqm_top_route_2` was routed against the partition's abstract from its tree stage,
  whose obstructions left the partition's later wires uncovered: 169 top wires touch the
  partition's Metal2 and Metal3 and two short a pair of `lti_rdata` bits. Built again against the
  final abstract (`sqm_top_route_3`), the top passes LVS but for the partition's inside, which
  waits for the partition's own pass; that layout has no whole sign-off run and no DRC yet. An
  abstract that blocks every used layer over the whole outline was tried and hides the
  partition's TopMetal1 supply straps from the top's grid (PSM-0069).
- Partition setup, -1.290 ns on 76 endpoints: the dump integration's 64-way tap select, one
  clk_core period from a dump register to `captured_tap`, where a single-drive gate drives
  106 fF of routed wire. The ECO stage is still report-only, because routed ECOs stopped with
  DRT-1010, so routed misses stand as routed.
- Top timing (`sqm_top_route_3`): setup -0.081 ns on `div_sync`'s transfer from its tree
  register to the divider's root register; hold at the AHB inputs (-0.146 ns func at the typical
  corner, -0.547 ns shift); port skew in shift (3.2 ns), since the registers on clk_core's root
  lead the family's tree when scan_clk drives every root. In `sqm_top_route_2` the epoch mark's
  net from `u_capture.pin_epoch_reg`, kept for the RTL's hold delay cell and so never buffered,
  also missed setup (-0.487 ns, 560 fF).
- Electrical: slew up to 6.73 ns on the diodes beside the partitions' output pins at the top
  (113 pins in `sqm_top_route_3`, 39 in `sqm_top_route_2`); one partition SRAM output at 69 fF
  against 64 fF.
- Clocks: a lockup latch's clock pin at 713 ps of slew at the top; two of the top's clk_core
  register taps stopped padding after one buffer, so their registers lead by up to 1.5 ns; the
  partitions' clock pins are 0.15 to 0.39 ns apart (budget 0.10 ns) and reached at 2.5 to 2.9 ns
  (budget 2.4); skew within the partitions' trees is about 0.4 ns (budget 0.2 ns).
- Crossings at the top of `sqm_top_route_2`: the root reset synchronizer's first stage ended the
  root scan domain and so fed the lockup latch after it. The stitching now ends that domain on
  another register (commit 313c4e7), and `sqm_top_route_3` passes crossings.
- The crossing report and flat timing miss as listed in the table; most of the flat misses are
  clk_meas to clk_core crossings inside the partitions, which lose the pins' skew.
- All bench runs together take about twice the 40 s budget.
- Surviving mutants without a better test: at the top the core reset's early release (which the
  new `div_sync` register makes observable), a CMC compare fold and a prefix adder's propagate
  bit. The test plan gives the reasoning for the survivors that no port shows.

## RTL freeze

The RTL is frozen at commit 95d936e. After the freeze an RTL change needs a reason from a run
report, a review finding or a failing test, and its commit message names it. The specification
derives the partition outline (1950.24 by 975.24 um) and the top die (7876.32 by 1470.42 um)
from the frozen RTL's synthesized area, in its section on the RTL freeze.

One RTL change followed the freeze, in commit e1552fc: `div_sync` is taken first by a register on
the clk_core tree and then by the divider's root register, because the top's first whole sign-off
run failed setup (-3.316 ns) and port skew (3.99 ns) on it. The divided clocks' first rising edge
after a restart therefore comes at E0 + 5.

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
ends with a line `ci: N passed, M failed`. On commit 16e6fe9 it passed all 11 steps in 1,240 s,
run by `.ci/run` in a fresh checkout with an empty build folder and home.

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make gds` | both levels to GDS: clock trees, hold, global and detailed routing, ECO, final, GDS, with the partition's abstract between them |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each, then every own check; the last line counts them |
| `make check-crossings check-flat-timing check-clock-targets` | the crossing report, flat timing of the hierarchy, and utilization, skew and insertion delay, on the sign-off runs' outputs |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on the RTL and the final netlists |
| `make pictures pictures-routed` | the placed and routed layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

A full `make signoff` takes several hours: on 15 cores the partition reaches GDS in about 75
minutes and the top in about 80, the partition's sign-off run takes about 95 minutes with 4
cores, and the top's is longer, most of it in the DRC decks on the flattened top.
