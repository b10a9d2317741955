# Mneme-SQM correlator partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                       # twice the 18,000-cell estimate

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: clk_core 175 MHz, clk_meas = clk_core / 4; setup uncertainty 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.1714]

[[timing.clock]]
name = ["clk_meas"]
modes = ["func"]
period_ns = 22.856
uncertainty_ns = [0.05, 0.6856]

# Scan shift mode: every clock pin carries scan_clk at 25 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 1,950.24 x 975.24 um, the 2:1 rectangle that 56% utilization gives
[[goal]]
figure = "die_area_um2"
max = 1902000
