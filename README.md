# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs.

**Release 2.4 is revision 2 with five mends at the ports**, built from RTL at both levels (RTL
freeze below), and **`make signoff` of commit 945dfd2 (run `signoff_25`) gives SIGNOFF PASS at
both levels**: `sqm_corr` with 29 checks and `sqm_top` with 30. That run took the stages whose
inputs were unchanged in content from its build folder: the partition's whole build (made in
`signoff_20`), the top's stages up to placement (made in `signoff_24` from the same RTL) and its
clock tree to global route stages (made from the same files just before the run). It ran the
top's detailed route and every stage after it, the sign-off command and every own check. The
release is **not signed off against every target**: the clock-targets check misses the 0.6 ns
skew within clk_core, by design (What is open, `signoff/pending`). Every figure below comes from
`signoff_25` (`runs/signoff_25.rst`) unless it names another run. The specification, interface,
integration notes, test plan and design review are in `doc/`, and the run records in `runs/`.

Release 2.3 (commit d8201ca, run `signoff_23`) had the same registers and ports, but its AHB
crossing could carry out the last bus access again after a short `rst_n` pulse. Release 2.2
(commits 4d5ebb2 and 1317ee9, runs `signoff_20` and `signoff_21`) missed the skew within
clk_meas. Release 2.0 (commit d34565a, run `signoff_18`) is revision 1. Release 2.1 was revision
2 as an ECO on release 2.0's top (run `sqm_top_eco_1`); its patches and scripts run at commit
3b1de3e.

![The routed top of signoff_25: four partitions along the south edge, the strip with its SRAMs above](runs/signoff_25_sqm_top_routed.png)

## Targets and results

| Target | Specification | `signoff_25` |
|---|---|---|
| Testbench on the RTL and the final netlists | every run passes | bench 15 of 15 items (partition), 17 of 17 (top); gate-level runs 22 of 22 and 24 of 24 |
| Epoch processing, epoch mark to its last result word | at most 20,000 clk_meas cycles | 3,427 |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 |
| Satellites with dumps on both bands in an epoch | 16 | 16 |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed (read from the RTL; specification, sample path) |
| Mutants caught, all / control logic | 26 of 30 / 14 of 20 | partition 29 of 30 / 18 of 20 (survivors #5, #96, #105), top 28 of 30 / 20 of 20 (#20, #21), all survivors reasoned in the test plan |
| Line and branch coverage | 90% each | partition 99.0% / 98.6%, top 98.9% / 97.8% |
| Cells at synthesis | about 18,000 a partition, 14,000 at the top | 44,142 at `NUM_TAPS` 5 and 15,023; size check passes |
| Partition outline, utilization | 2:1 at 56% | 56.0% placed, 61.8% final; die area 1,902,000 um2 (goal 1,902,000) |
| Top die, channels between partitions | at most 40 um | 20 um; die area 11,581,500 um2 (goal 11,581,500) |
| Setup at the slow and fast corners, each level alone | met | partition +0.072 ns, top +0.192 ns |
| Hold at every corner and mode, each level alone | met | partition +0.047 ns, top +0.033 ns |
| Flat timing of the hierarchy | met | func slow setup +0.153 ns, func fast hold +0.033 ns, shift hold +0.183 ns slow and +0.033 ns fast |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | slow clk_core 4.758 ns, clk_meas 4.829 ns; fast 2.057 and 2.063 ns |
| Skew within a clock | 0.6 ns | **missed** within clk_core: 4.285 ns slow over all 31,803 sinks, since the 11 registers on the dividers' clock root lead the tree by its insertion delay (the tree's sinks alone 0.389 ns), and 1.867 ns fast. Met within the others: slow clk_meas 0.529 ns, clk_smp 0.112, hclk 0.337 ns; fast at most 0.261 ns |
| Crossings among clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 21,506 rows met in 6 sessions; flat crossing skew 0.462 ns (clk_meas) and 0.211 ns (clk_smp) |
| Slew, capacitance, fanout, clock slew, port skew | within the limits | 19 of 19 items at each level; clock pin slew at most 110 ps |
| Static IR drop per rail | 3% (1.5% a level) | partition 0.116%, top 0.180% |
| Power with the workload's activity, typical corner | stated | partition 88.6 mW; top 367.8 mW with its partitions and SRAMs |
| DRC, LVS, antennas, routing layers | clean | pass at both levels |

The bench figures are the sign-off command's (`runs/signoff.csv`). Flat timing, crossings and
clock figures come from the steps `check-flat-timing`, `check-crossings` and
`check-clock-targets` of `signoff_25`.

## What is closed

- Both levels of release 2.4 sign off in one `make signoff` (`signoff_25`): **SIGNOFF PASS** at
  `sqm_corr` (29 checks) and `sqm_top` (30 checks, DRC, LVS, `levels` and `clocks` among them).
- A short `rst_n` pulse no longer makes the measurement side carry out the last bus access again.
  The clk_meas half of the AHB crossing holds its up level (`meas_up`) low after its reset until
  it has seen the hclk half's ready level (`bus_ready`) low, and stays cleared until `bus_ready`
  rises again, so it never takes a request toggle from before its reset (commit 2c44453). The
  bench's op 34 in `reset_core` (0.335 ns pulses of `rst_n` after a completed write to
  DIV_THRESH) failed on the RTL before the mend (commit eb2660a, try 0 read `0xEE0C_5C84`) and
  passes after it, on the RTL and on the final netlists of release 2.4's top (`signoff_25`: bench
  17 of 17, gate-level runs 24 of 24).
- The top's clock tree stage hangs the registers that launch into the registers on clk_core's
  root (the div_sync port register, and the register whose scan output enters the restart
  counter) on a tap of their own beside the clock unit (commit 945dfd2), so that no long branch
  of the tree lies between them and the root; the top's worst setup, +0.192 ns, is on the
  div_sync path.
- The four earlier faults at the ports are mended, and each has a bench test that fails on the RTL
  before its mend and passes after it, on the RTL and the final netlists: `late_dump` (partition's
  list), the narrow LTI_DATA_LO reads and the read cut by a short `hresetn` pulse (`registers`),
  and the delay loop settling within 0.2 sample of a 1.0-sample lead (`loop`).
- The skew within clk_meas meets 0.6 ns (0.529 ns slow). The top's clock stage after its ECO
  (`make sqm_top-clock`) brings the top's late clk_meas registers within the limit of the
  partitions' earliest flop; in `signoff_25` it moved four nodes.
- Every own check passes in `signoff_25` except the clock targets: crossing report, flat timing at
  both corners and in both modes, divider phase on the RTL and the final netlists, scan shift,
  four-state reset, floorplan and scan. Each was seen to fail once on a bad input.
- Every mutant that survives at either level is reasoned in the test plan. In the draw of
  `signoff_23` the workload run caught the top's mutant #111 (`propagate_in[16]` stuck at 1 in a
  channel's fraction adder) with an L5 slot whose code drifts from its carrier.
- `make handoff HANDOFF_RUN=signoff_25` wrote the 87 hand-off views (manifest at commit 945dfd2,
  clean tree), and `make check-handoff` read them back with 172 of 172 checks passed.
- `.ci/run`, from a fresh clone with an empty home folder, passes all 11 steps in 482 s on commit
  0d425c1 (518 s on 945dfd2, the commit of `signoff_25`).

## What is open

- The skew within clk_core misses the 0.6 ns target by design: the 11 registers on the dividers'
  clock root lead the tree's latest sinks by 4.285 ns at the slow corner (1.867 ns fast), while
  the tree's sinks alone spread 0.389 ns. It stands in `signoff/pending`, and `make signoff`
  counts the clock-targets step as failed.
- `signoff_25` took the partition's whole build, the top's stages up to placement and its clock
  tree to global route stages from its build folder, where their inputs were unchanged in content.
  No `make signoff` of commit 945dfd2 from an empty build folder has been run.
- The bench's runs took over the 40 s aimed at in `signoff_25` (44.1 s top, 42.8 s partition,
  each beside the other level's work); the sign-off command notes that this makes gate-level runs
  and mutants slow.
- The top's DRC leaves out the kit's extra rule decks and density (`decks.extra_rules` is false
  above 10,000 cells). Density is checked at neither level, and the block carries no metal fill.
- The block's supply straps are on TopMetal2, the kit's top layer, so the chip can feed them only
  along their own layer. The integration notes estimate the drop when they are fed at their
  ends, which sign-off does not model.

## RTL freeze

The RTL is frozen at commit 95d936e. Changes since then, each with its reason: commit e1552fc
takes `div_sync` first on the clk_core tree (`runs/sqm_top_route_2.rst`); commit 50c666a adds an
assertion to the dump integration without changing logic (`runs/sqm_corr_route_3.rst`); commit
bf0df26 adds revision 2 (the record's `alarm` flag, STATUS bit 11 `ALARM_SEEN`, ID 0x02); and the
merges 5f3f5d6 and e34caaa mend four faults at the ports, each with a bench test that fails
without it: a dump still draining when its buffer becomes current again is dropped
(`sqm_corr_integration`), LTI_DATA_LO is decoded by its word address (`sqm_command`), the delay
loop sets ALIGN_RATE from the error alone so that it settles (`sqm_engine_datapath`), and the AHB
crossing loads its request fields only at the send and carries a `request_tag`, so that a short
`hresetn` pulse never changes or repeats a request (`sqm_ahb_slave`, `sqm_command`). Commit 2c44453
holds each half of the AHB crossing's level low until the other half has cleared (`meas_up`,
`bus_ready`), so that no access from before a reset of either half is carried out after it, with
a bench test that fails without it (op 34 in `reset_core`, commit eb2660a).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `corr/` the partition, `top/` the top level, `engine/` the measurement engine |
| `tb/` | the self-checking testbench of the top, and the benches of the project's own simulations |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results, one folder a bench run |
| `constraints/` | SDC of each level, `func.sdc` and `shift.sdc` |
| `flow/` | Tcl flow: `lib/` shared procedures, `stages/` one script a stage, and a folder a level with its settings, floorplan, clock trees and ECO |
| `scripts/` | the project's own checks and the hand-off |
| `make/` | the sign-off, own-check and hand-off targets |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the pending list |
| `doc/` | specification, interface, integration notes, test plan, design review |
| `runs/` | runs table, run records, release history (`runs/history.rst`) and layout pictures |
| `eco/` | patches of the revision 2 ECO on release 2.0 (release 2.1); with `make/eco_source.mk`, `make/eco_flow.mk`, `flow/sqm_top_eco/`, `flow/stages/eco_change.tcl`, `flow/stages/eco_cones.py` and `signoff/sqm_top_eco.toml` they are outside the build and CI, and run at commit 3b1de3e |

## Tools

Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3
with NumPy and docutils, the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, and the IHP SG13G2
platform of the OpenROAD flow scripts at `$FLOW_HOME` (the cells' Liberty that sign-off also
reads, extraction rules and the GDS layer map).
The installed `signoff` command is the project's sign-off and a tool the project needs. Only its
`SIGNOFF PASS` counts as signed off.

## Running

The test command is `.ci/run`. It installs NumPy and docutils with pip and runs `make ci
THREADS=4`: the sign-off command's lock, design, bench and mutants checks at both levels, the
partition's flow through placement held to its constraints, macros and supplies, the early
sign-off of both levels, the floorplan and scan check of both placed levels, the model's unit
tests, the regeneration of the cases, the documents, and the RTL divider-phase and four-state
simulations. It ends with a line `ci: N passed, M failed`.

| Command | What it does |
|---|---|
| `make place` | both levels through detailed placement, into `build/` |
| `make gds` | both levels to GDS, with the partition's abstract between them |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each, then every own check; the last line counts them |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels with a manifest, into `build/handoff` |
| `make check-handoff` | reads every hand-off view back with the tool that takes it |
| `make check-crossings check-flat-timing check-clock-targets` | the crossing report, flat timing of the hierarchy, and utilization, skew and insertion delay |
| `make check-divider-phase check-scan-shift check-reset-x` | the project's own simulations on the RTL and the final netlists |
| `make pictures pictures-routed` | the placed and routed layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Plan on about 4.6 hours for `make signoff` on 15 cores from an empty build folder. `signoff_20`
took 2,963 s for the partition's build and 13,678 s for the rest, on a machine shared with other
runs; the top's build took 11,643 s of it, 9,431 s in its ECO stage. `signoff_25`, which rebuilt
the top from its detailed route, took 11,609 s, 9,992 s of it in the top's build and 8,047 s in
its ECO stage. The wall times of earlier runs are in
`runs/history.rst`.
