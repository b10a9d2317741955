# Top level, functional mode

# Core clock from the chip PLL, and the fabric clock, asynchronous to it
create_clock -name clk_core -period 5.714 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Divided clocks on the scan mux outputs, after the divider registers
create_generated_clock -name clk_smp -source [get_ports clk_core] -divide_by 2 [get_pins *u_smp_mux.u_mux/X]
create_generated_clock -name clk_meas -source [get_ports clk_core] -divide_by 4 [get_pins *u_meas_mux.u_mux/X]

# Uncertainty, setup 3% of each period
set_clock_uncertainty -setup 0.1714 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3428 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6856 [get_clocks clk_meas]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode: scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set smp_arrival [at_mean_arrival clk_smp]
set meas_arrival [at_mean_arrival clk_meas]
set bus_arrival [at_mean_arrival hclk]

# West edge: front end samples and epoch mark
set_input_delay {*}$smp_arrival -max 4.6 [get_ports {fe_l1_i* fe_l1_q* fe_l5_i* fe_l5_q* fe_epoch}]
set_input_delay {*}$smp_arrival -min 0.3 [get_ports {fe_l1_i* fe_l1_q* fe_l5_i* fe_l5_q* fe_epoch}]

# West edge: divider sync
set_input_delay {*}$core_arrival -max 2.9 [get_ports div_sync]
set_input_delay {*}$core_arrival -min 0.0 [get_ports div_sync]

# East edge: result bus
set_output_delay {*}$meas_arrival -max 11.4 [get_ports {res_data* res_valid res_phase}]
set_output_delay {*}$meas_arrival -min 0.0 [get_ports {res_data* res_valid res_phase}]
set_input_delay {*}$meas_arrival -max 11.4 [get_ports res_ready]
set_input_delay {*}$meas_arrival -min 0.0 [get_ports res_ready]

# North edge: AHB-Lite slave
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus_arrival -max 9.0 $bus_inputs
set_input_delay {*}$bus_arrival -min 0.0 $bus_inputs
set_output_delay {*}$bus_arrival -max 9.0 $bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $bus_outputs

# Scan ports carry no function in this mode, but they reach register pins and must stay
# constrained. The partitions' chains run straight to these ports across up to 4,000 um of
# the strip, about 2.5 ns of buffered wire, so with the partitions' own budgets (3.4 ns in,
# 3.0 ns out) 0.5 ns is left to the ports. An output is timed on the clock of the register
# that ends its chain: clk_core, but clk_meas for the last chain of each partition, which ends
# in its clk_meas domain (chains 3, 7, 11 and 15). Timed on clk_core, those four crossed from
# clk_meas with 0.8 to 1.8 ns of skew in functional mode (run signoff_14).
set meas_scan_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6]
  scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17]
  scan_out[18] scan_out[19]}]
set_input_delay {*}$core_arrival -max 0.5 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 0.5 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_output_delay {*}$meas_arrival -max 0.5 $meas_scan_outputs
set_output_delay {*}$meas_arrival -min 0.0 $meas_scan_outputs

# The resets are asserted asynchronously and released through a synchronizer in each clock,
# so their pins get a bound in place of a budget, and no hold check
set_max_delay 10.0 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The AHB crossing between hclk and clk_meas passes through toggle synchronizers with its
# data held stable, so each way gets a bound on the delay instead of a timed capture
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_meas]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_meas] -to [get_clocks hclk]

# Hold is not checked across the asynchronous crossing, which the bound above covers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_meas]
set_false_path -hold -from [get_clocks clk_meas] -to [get_clocks hclk]
