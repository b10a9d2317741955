# Mneme-SQM top level ECO sign-off
include = "signoff/sqm_top.limits.toml"
# A variant of sqm_top, so that the top's locked limits apply unchanged
name = "sqm_top-eco"
design = "$build/eco/src/design.json"
patience = 4

# Every setting below up to the goals is a copy of the top's own configuration, which is
# frozen with release 2.0 and so cannot be split into a shared part. A change to either
# file must be made in both.

[decks]
extra_rules = false

# Build folder; -D build=FOLDER reads another one
[vars]
build = "build"

# The resynthesised RTL of the patched copy, and the ECO's final database
[files]
synth = "$build/sqm_top_eco/1_synth.v"
odb = "$build/sqm_top_eco/6_final.odb"
gds = "$build/sqm_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition of release 2.0, which the ECO does not touch
[[macro]]
name = "sqm_corr"
lef = "$build/sqm_corr/sqm_corr.lef"
gds = "$build/sqm_corr/6_final.gds"
lib = { slow = "$build/sqm_corr/sqm_corr_slow.lib", typical = "$build/sqm_corr/sqm_corr_typical.lib", fast = "$build/sqm_corr/sqm_corr_fast.lib" }

# Scan ports in functional mode carry no function; they are timed on clk_core so that no
# register pin is left unconstrained
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan registers, chains and lockup latches come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan registers are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins two clock trees where a scan chain passes between them"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE and BUSY, and the slave treats SEQ like NONSEQ"

# Resets of the synchronous family: asserted at once, released through a two-flop
# synchronizer in each clock. Shift mode holds the resets at 1, so no crossing is left there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through its own synchronizer in every clock of the family"

# hresetn: AHB asks the system to release HRESETn synchronously to HCLK, and the bus state
# machine takes it directly so that a transfer in the first hclk cycle after release is
# served (design review R1); its release is bounded by the 10 ns maximum delay of the
# constraints. The crossing half and the clk_meas side wait for the synchronized copy.
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "released synchronously to hclk by the system, as AHB requires; the bus state machine takes it directly, and a synchronizer gives the crossing half its reset"

# AHB crossing: toggles and each side's reset level through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "ack_toggle", "meas_ready", "u_clock_reset.u_bus_reset.second_stage_reg", "u_clock_reset.u_meas_reset.second_stage_reg"]
reason = "request and acknowledge toggles of the AHB crossing, and each side's reset level seen by the other"

# AHB crossing: request and read data held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_size", "request_data", "read_data"]
reason = "held stable from a toggle until the other side has seen it through its synchronizer"

# Held to the routed top of release 2.0: its ports, pin shapes and order, outline, cells in
# place and clock tree
[frozen]
start = "$build/sqm_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new register on the clk_meas tree
  "u_regfile.alarm_seen_flag*",
  # register that held W0 bit 15 at 0, removed from the tree and the rows
  "u_engine.flags*15*_reg",
  # gates and a buffer left without a load once the new bit-15 driver and the flags[15]
  # register's removal took their fan-out, as the ECO's change report lists them
  "_12152_",
  "_12153_",
  "_12155_",
  "_12156_",
  "_17026_",
  "place12308",
]
reason = "the ECO adds u_regfile.alarm_seen_flag as a new sink of the clk_meas tree; u_engine.flags[15]_reg, which held W0 bit 15 at 0 in release 2.0, has no load once the bit carries the alarm and is swept with its logic, and so are the gates _12152_, _12153_, _12155_, _12156_ and _17026_ and the buffer place12308, which lost their fan-out to the new bit-15 driver, as the ECO's change report lists them"

# The ECO's own bounds, set from the cones before the ECO runs on the signed-off database. On
# the two synthesized netlists and the rebuild's routed top (5_2_route.odb) the patch takes 15
# logic cells and the new register over 17 existing nets, 9 buffers on the bit-15 net from the
# engine to the result port and 7 antenna diodes: 32 cells. The bound leaves 8 more for hold
# delay cells. No start cell is resized by the plan, so a few are allowed for the local repair.
# The 61 nets that change get new routes, and the router's trials released 80 held neighbours
# on the trial database.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 160
