# Mneme-SQM correlator partition sign-off
include = "signoff/sqm_corr.limits.toml"
design = "designs/sqm_corr.json"
# Time-outs doubled: the partition holds about 60,000 cells and two SRAMs
patience = 2

# The two clock pins carry clk_core and its divide-by-4 from one clock unit, rising together
related_clocks = [["clk_core", "clk_meas"]]

# Build folder; -D build=FOLDER reads another one
[vars]
build = "build"

[files]
synth = "$build/sqm_corr/1_synth.v"
odb = "$build/sqm_corr/6_final.odb"
gds = "$build/sqm_corr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sqm_corr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sqm_corr/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets from the top's placement; the derivation stands in the constraints
[[timing.port]]
name = ["smp_l1_i", "smp_l1_q", "smp_l5_i", "smp_l5_q", "smp_valid", "smp_epoch", "rst_core_n"]
modes = ["func"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = ["nco_valid", "nco_slot", "nco_field", "nco_data", "lti_req", "lti_addr", "rst_meas_n"]
modes = ["func"]
input_ns = [0.1, 9.1]

[[timing.port]]
name = ["nco_ready", "lti_gnt", "lti_rvalid", "lti_rdata", "lti_epoch"]
modes = ["func"]
output_ns = [0.0, 9.1]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.1, 3.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan registers, chains and lockup latches come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan registers are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the clk_core and clk_meas trees where a scan chain passes between them"

# The top's SRAMs, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
