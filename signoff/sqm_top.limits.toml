# Mneme-SQM top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                       # twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0                 # bound on hclk <-> clk_meas crossings and asynchronous inputs

# Functional mode: one synchronous family from clk_core, and hclk asynchronous to it
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.1714]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.3428]

[[timing.clock]]
name = ["clk_meas"]
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.6856]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift mode: every clock root carries scan_clk at 25 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge: front end on clk_smp
[[timing.port]]
name = ["fe_l1_i", "fe_l1_q", "fe_l5_i", "fe_l5_q", "fe_epoch"]
modes = ["func"]
input_ns = [0.3, 4.6]

# West edge: divider sync on clk_core; no minimum is given, so hold is judged from 0 ns
[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 2.9]

# East edge: result bus to the integrity processor on clk_meas
[[timing.port]]
name = ["res_data", "res_valid", "res_ready", "res_phase"]
modes = ["func"]
input_ns = [0.0, 11.4]
output_ns = [0.0, 11.4]

# North edge: AHB-Lite slave on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift: every port that switches is timed against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_epoch_cycles"          # FIGURE epoch_cycles: fe_epoch to the epoch's last result word
max = 20000

[[goal]]
figure = "bench_sample_period_cycles"  # FIGURE sample_period_cycles: longest clk_core gap between samples taken, per band
max = 2

[[goal]]
figure = "bench_satellites_correlated" # FIGURE satellites_correlated: satellites with dumps on both bands in an epoch
min = 16

# Outline at RTL freeze: 7,876.32 x 1,470.42 um, four partition outlines in a row with their
# channels and the strip above them
[[goal]]
figure = "die_area_um2"
max = 11581500
