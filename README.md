# Mneme-SQM

Mneme-SQM is the dual-frequency signal quality monitor of an SBAS reference-station receiver. It
takes 4-bit I and Q samples of the L1 and L5 bands, aligns L5 to the L1 time base, correlates 16
satellites on both bands in four identical correlator partitions (`sqm_corr`), and runs a
measurement engine at the top (`sqm_top`) that posts flags and metrics for every satellite to the
integrity processor once per epoch. It is built in IHP SG13G2 with a 175 MHz core clock, judged at
the slow corner (1.08 V, 125 C), and holds 13 SRAMs.

**Release 2.2 is revision 2 with four mends at the ports**, built from RTL at both levels (RTL
freeze below). Its layout run `signoff_20`, a `make signoff` of commit 4d5ebb2, is under way: the
partition gives **SIGNOFF PASS** (29 checks, setup +0.072 ns, hold +0.047 ns, 88.6 mW), and the
top's build, sign-off and the own checks are still to come. Until they land, the table below
holds release 2.0's figures.

**Release 2.0 is commit d34565a**, merged into main as 93639a7. Its release run `signoff_18`, a
`make signoff` from an empty build folder, gives **SIGNOFF PASS at both levels** in both modes,
and all 12 steps pass, with the skew within clk_core judged over the tree's sinks alone. Every
figure below comes from `signoff_18` unless its row says otherwise. Release 2.1 was revision 2
as an ECO on release 2.0's top (run `sqm_top_eco_1`); its files run at commit 3b1de3e. The
specification, interface, integration notes, test plan and design review are in `doc/`, and the
run records in `runs/`.

![The routed top of signoff_18: four partitions along the south edge, the strip with its SRAMs above](runs/signoff_18_sqm_top_routed.png)

## Targets and results

| Target | Specification | `signoff_18` |
|---|---|---|
| Testbench on the RTL and the final netlists | every run passes | bench 14 of 14 items (partition), 15 of 15 (top); gate-level runs 20 of 20 at each level |
| Epoch processing, epoch mark to its last result word | at most 20,000 clk_meas cycles | 3,427 |
| Longest clk_core gap between samples taken, per band | at most 2 | 2 |
| Satellites with dumps on both bands in an epoch | 16 | 16 |
| Sample pins to accumulator update | at most 6 clk_smp (12 clk_core) | 10 clk_core, fixed (read from the RTL; specification, sample path) |
| Mutants caught, all / control logic | 26 of 30 / 14 of 20 | partition 29 of 30 / 18 of 20 (survivors #5, #96, #104), top 28 of 30 / 20 of 20 (#20, #21); each survivor reasoned in the test plan |
| Line and branch coverage | 90% each | met at both levels (3 of 3 items) |
| Cells at synthesis | about 18,000 a partition, 14,000 at the top | 44,102 at `NUM_TAPS` 5 and 15,075; size check passes |
| Partition outline, utilization | 2:1 at 56% | 56.0% placed, 62.3% final; die area 1,902,000 um2 (goal 1,902,000) |
| Top die, channels between partitions | at most 40 um | 20 um; die area 11,581,500 um2 (goal 11,581,500) |
| Setup at the slow and fast corners, each level alone | met | partition +0.138 ns, top +0.082 ns |
| Hold at every corner and mode, each level alone | met | partition +0.062 ns, top +0.047 ns |
| Flat timing of the hierarchy | met | func slow setup +0.044 ns, func fast hold +0.030 ns, shift hold +0.041 ns slow and +0.032 ns fast |
| Insertion delay, top pin to partition flop or SRAM | 5.1 ns | slow clk_core 4.788 ns, clk_meas 4.892 ns; fast 2.038 and 2.096 ns |
| Skew within a clock | 0.6 ns | slow clk_core 0.499, clk_meas 0.448, clk_smp 0.435, hclk 0.399 ns; fast at most 0.430 ns |
| Crossings among clk_core, clk_smp and clk_meas | met, skew within 0.6 ns | 21,436 rows met in 6 sessions; flat crossing skew 0.500 ns (clk_meas) and 0.478 ns (clk_smp) |
| Slew, capacitance, fanout, clock slew, port skew | within the limits | 19 of 19 items at each level; clock pin slew at most 121 ps at the typical corner |
| Static IR drop per rail | 3% (1.5% a level) | met at both levels |
| Power with the workload's activity, typical corner | stated | partition 92.5 mW; top 382.5 mW with its partitions and SRAMs |
| DRC, LVS, antennas, routing layers | clean | pass at both levels |

The bench figures are the sign-off command's (`runs/signoff/*.signoff_18.log`, `runs/signoff.csv`).
Flat timing, crossings and clock figures come from `make check-flat-timing check-crossings
check-clock-targets`.

## What is closed

- Both levels sign off with the reworked clock distribution: **SIGNOFF PASS** at `sqm_corr`
  (29 checks) and `sqm_top` (30 checks, DRC, LVS, `levels` and `clocks` among them).
- The project's own checks pass: crossing report, flat timing and clock targets at both corners
  and in both modes, divider phase on the RTL and the final netlists, scan shift, four-state
  reset, floorplan and scan. Each was seen to fail once on a bad input. `signoff/pending` is empty.
- `make handoff HANDOFF_RUN=signoff_18` wrote the 87 hand-off views, and `make check-handoff`
  read them back with 172 of 172 checks passed.
- The clock distribution's review rows K1 to K10 pass in `signoff_18`. The on-chip variation on
  crossings is budgeted from the latest sinks (0.47 ns at the slow corner, 0.457 ns measured).
- `.ci/run`, from a fresh clone with an empty home folder, passes all 15 steps in 544 s on commit
  9e2a4f7, the ECO's configuration among them (lock, design, bench and mutants of the patched
  copy, and its RTL simulations).

## What is open

- Release 2.1 has not had one `make signoff` from a clean checkout: its steps ran one by one from
  their make targets on the build of `signoff_19`, so the release run and its wall time (aim five
  and a half hours) are still to come. The ECO commit is named in `runs/sqm_top_eco_1.rst`.
- The ECO took the nearest chain link (chain 17 to 878 registers, chain 19 to 876) and drove a new
  buffered bit-15 net instead of keeping the old route, against the plan's review rows E1 and E8.
- Flat setup at the slow corner is met by +0.044 ns on clk_core, the thinnest margin of the
  hierarchy.
- The flow and the project's own checks time with the kit's cell Liberty (revision 0.1.4) and
  sign-off with the flow scripts' platform copy (revision 0.1.3), so the flow reads the
  partition's slack up to 0.14 ns tighter than sign-off (+0.082 against +0.220 ns on one path).
  Re-timed with sign-off's views, every worst slack equals sign-off's. The flow's fix goes in
  with the next rebuild of the block (`runs/sqm_corr_final_timing.rst`).
- The integration notes keep the figures of `signoff_11` (release 1.0).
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
`hresetn` pulse never changes or repeats a request (`sqm_ahb_slave`, `sqm_command`).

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
| `eco/` | patches of the revision 2 ECO on release 2.0 (release 2.1); with `make/eco_source.mk`, `make/eco_flow.mk`, `flow/sqm_top_eco/`, `flow/stages/eco_*` and `signoff/sqm_top_eco.toml` they are outside the build and CI, and run at commit 3b1de3e |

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

Plan on about 4.8 hours for `make signoff` on 15 cores. `signoff_18` took 17,222 s while it
shared the machine for part of the time. A `make signoff` of main at commit f1dd0e0 (the flow of
d34565a), from a fresh clone with an empty build folder on an otherwise idle machine of the same
kind, took 17,130 s with the same figures; it is not a run recorded under `runs/`. The top's
build, mostly its ECO stage, takes about 12,000 s of either. The wall times are in `runs/history.rst`.
