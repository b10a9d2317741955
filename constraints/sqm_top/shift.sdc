# Top level, scan shift mode

# Every clock root selects scan_clk in test mode
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: test mode on, resets held released
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# Every other port that switches is timed against scan_clk
set shift_inputs [get_ports {scan_en scan_in* fe_* div_sync res_ready hsel haddr* htrans* hwrite hsize* hwdata* hready clk_core hclk}]
set_input_delay {*}$scan_arrival -max 12.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_arrival -max 12.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0 [all_outputs]
