# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs. The specification, interface, integration
notes, test plan and design review are in `doc/`.

![The placed partition: two band SRAMs on the south edge, logic above](runs/sqm_corr_placed.png)

## Targets and results

Figures come from `make ci` on commit b21de80, in a fresh clone with an empty build folder, unless
a row names another run; `runs/` holds the records. The design has not reached routing, so nothing
is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs pass, RTL, both levels | all | 9 of 9 pass at the top and in each partition | `make ci` (sign-off bench check) |
| Throughput: clk_meas cycles from an epoch mark to its last result word | at most 20,000 | 2,851 | bench run workload |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 | bench run workload |
| Satellites with dumps on both bands in an epoch | 16 | 16 | bench run workload |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 9 clk_core, fixed | specification, sample path |
| Mutants caught, all modules / control logic, top | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | sign-off mutants check in `make ci` |
| Mutants caught, all modules / control logic, partition | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | sign-off mutants check in `make ci` |
| Line and branch coverage of the RTL by the bench | 90% each | 98.4% and 96.9% | sign-off coverage check, commit 841ee21 |
| Partition cells at first synthesis | about 18,000 (size bar 54,000) | 39,349 at `NUM_TAPS` 5, the nearest of 5 to 8 | `runs/num_taps.rst` |
| Top cells of its own logic | about 14,000 (size bar 42,000) | 14,655 | synthesis in `make ci` |
| Partition utilization, 2:1 outline | 56% | 56% | `sqm_corr_place_2` |
| Channels between partitions | at most 40 um | 20 um | `sqm_top_place_3` |
| Placed slack, partition clk_core | within 5% of 5.714 ns (-0.29 ns) | -0.857 ns | `sqm_corr_place_2`, repeated by `make ci` |
| Placed slack, partition clk_meas | within 5% of 22.856 ns | +0.274 ns | `sqm_corr_place_2` |
| Placed slack, top clk_core | -0.29 ns | -1.816 ns | `sqm_top_place_4`, repeated by `make ci` |
| Placed slack, top clk_meas | -1.14 ns | -3.017 ns | `sqm_top_place_4`, repeated by `make ci` |
| Placed slack, top clk_smp and hclk | -0.57 ns, bound | -0.444 ns, +5.728 ns | `sqm_top_place_4`, repeated by `make ci` |
| Skew within a clock and across crossings | 0.6 ns | not measured: no clock tree yet | |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | not measured: no clock tree yet | |
| Static IR drop per rail | 3% (1.5% a level) | not measured | |
| Hold at the fast corner, DRC, LVS, antennas | clean | not run: no routed layout | |

## What is closed and what is open

Closed: the specification and interface, the review table with every finding covered by a test
or a run, the bit-accurate model and its generated cases, the full RTL of both levels at
`NUM_TAPS` 5, the self-checking bench with its mutants at both levels, the constraints of both
levels in both modes, and the flow through detailed placement with its CI checks. The project's
own divider-phase, scan-shift and four-state reset simulations pass on the RTL and the placed
netlists (`make check-divider-phase check-scan-shift check-reset-x`).

Open:

- Placed timing misses the target at both levels. In the partition the worst clk_core paths run
  through the channels' 32-bit NCO adders and 24-bit accumulate adders into the dump registers
  (`runs/sqm_corr_place_2.rst`). At the top the alignment recurrence misses by 1.8 ns, after
  its phase adder was mapped against a delay target of its own (it missed by 10 ns as a ripple
  carry), and the engine's clk_meas paths through the ALU's wrap step miss by 3.0 ns
  (`runs/sqm_top_place_4.rst`). The partitions' scan_in pins cannot meet their functional-mode
  budget across the die; it carries no function in that mode and needs a looser budget.
- Clock trees, routing, GDS, the partition's abstract from a routed layout, and every sign-off
  check after placement. The whole `signoff run` has not been run at either level, and
  `signoff/pending` does not exist yet.
- The crossing report, flat timing of the hierarchy, and the divider-phase simulation on the final
  netlist, which need the routed design.
- The partition's cell count is more than twice the plan's estimate at every allowed tap count.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `corr/` the partition, `top/` the top level, `engine/` the measurement engine |
| `tb/` | the self-checking testbench of the top, and the benches of the project's own simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results, one folder a bench run |
| `constraints/` | SDC of each level, `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow: `lib/` shared procedures, `stages/` one script a stage, one folder of settings and floorplan a level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `doc/` | specification, interface, integration notes, test plan, design review |
| `runs/` | runs table, run records and layout pictures |

## Tools

Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3
with NumPy and docutils, and the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`. The machine's
`signoff` command is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Running

The test command is `make ci`, which `.ci/run` calls after installing the Python packages. It
runs the sign-off command's lock, design, bench and mutants checks at both levels, the partition's
flow through placement held to its constraints, macros and supplies, the early sign-off of both
levels, the floorplan and scan check of both placed levels, the model's unit tests, the
regeneration of the cases, the documents, and the RTL divider-phase and four-state simulations, and
ends with a line `ci: N passed, M failed`. On commit b21de80, in a fresh clone with an empty build folder,
it passed all eleven steps in 1,613 s.

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make pictures` | the placed layout pictures in `runs/` |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on RTL and placed netlists |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
