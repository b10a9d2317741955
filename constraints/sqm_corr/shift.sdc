# Correlator partition, scan shift mode

# Both clock pins carry scan_clk in test mode
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_meas}]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode: test mode on, resets held released by the top's bypass
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_meas_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# The top's 12 ns at its own scan pins plus up to 4 ns of wire across the top strip
set shift_inputs [get_ports {scan_en scan_in* smp_* nco_valid nco_slot* nco_field* nco_data* lti_req lti_addr*}]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 16.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
set_output_delay {*}$scan_arrival -max 16.0 $shift_outputs
set_output_delay {*}$scan_arrival -min 0.0 $shift_outputs
