# Mneme-SQM top level sign-off
include = "signoff/sqm_top.limits.toml"
design = "design.json"
# Time-outs four times the default: the top is an 8 mm strip with four partitions and five SRAMs of its own
patience = 4

# The kit's extra rule decks are left out, as the release bars leave them out above 10,000
# cells: at this 11.6 mm2 die three of them had not ended after three and a half hours
# (run signoff_2). The main rules (front end, back end, wells) run in full.
[decks]
extra_rules = false

# Build folder of both levels; -D build=FOLDER reads another one
[vars]
build = "build"

[files]
synth = "$build/sqm_top/1_synth.v"
odb = "$build/sqm_top/6_final.odb"
gds = "$build/sqm_top/6_final.gds"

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

# AHB crossing: toggles and each side's levels through two-flop synchronizers. meas_ready is
# named by its register: synthesis keeps its complement in meas_ready_reg, whose output net has
# no name of its own (run signoff_24)
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "ack_toggle", "meas_ready_reg", "meas_up", "bus_ready"]
reason = "request and acknowledge toggles of the AHB crossing, and each side's ready and up levels seen by the other"

# AHB crossing: request and read data held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_size", "request_data", "request_tag", "read_data"]
reason = "held stable from a toggle until the other side has seen it through its synchronizer"
