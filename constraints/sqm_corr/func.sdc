# Correlator partition, functional mode

# Clocks from the top's clock unit; clk_meas is clk_core divided by 4 with aligned rising edges
create_clock -name clk_core -period 5.714 [get_ports clk_core]
create_clock -name clk_meas -period 22.856 [get_ports clk_meas]

# Uncertainty, setup 3% of each period
set_clock_uncertainty -setup 0.1714 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6856 [get_clocks clk_meas]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_meas}]

# Crossings between the two pins also carry what the top adds between them, on top of the
# capture clock's own uncertainty: the offset at which the top may deliver the two pins,
# 0.10 ns apart at most, and the on-chip variation of the top's two trees below the point
# where they part. clk_meas leaves clk_core's root through the divider and the clock unit's
# mux, and the two trunks run apart from there to each partition's pins: 2.2 ns each at the
# slow corner (root at 0.5 ns, pins at 2.64 to 2.87 ns, run signoff_13), 0.9 ns at the fast
# one. Under the derate of 5% either way, a crossing sees one trunk late and the other early:
# 0.05 x 2.2 x 2 = 0.22 ns at the slow corner, where setup binds, and 0.09 ns at the fast
# one, where hold binds. With a share of 0.30 ns for setup, the partition met the NCO load's
# gate enables by +0.137 ns on its own while the flat hierarchy missed them by 0.189 ns (run
# signoff_13): its pins were 0.124 ns apart and the clk_core pin's driving cell put 0.10 ns
# into the partition's tree that the hierarchy does not have (see the drivers below).
# Setup: 0.10 + 0.25 = 0.35 ns; hold: 0.10 + 0.10 = 0.20 ns.
set_clock_uncertainty -setup [expr {0.1714 + 0.35}] -from [get_clocks clk_meas] -to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.6856 + 0.35}] -from [get_clocks clk_core] -to [get_clocks clk_meas]
set_clock_uncertainty -hold [expr {0.05 + 0.20}] -from [get_clocks clk_meas] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.05 + 0.20}] -from [get_clocks clk_core] -to [get_clocks clk_meas]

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

# Port budgets count from the mean clock arrival at the registers. Data inputs may change
# at the mean arrival itself (minimum 0.0), as in shift mode, so that hold repaired in this
# mode holds in shift mode too; the resets keep 0.1 ns, the synchronizer's own stage
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set meas_arrival [at_mean_arrival clk_meas]

# Samples from the distribution register just above the partition: clock to output and
# about 150 um of wire take 0.7 ns, and 0.5 ns covers the skew between the two trees
set_input_delay {*}$core_arrival -max 1.2 [get_ports {smp_* rst_core_n}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {smp_*}]
set_input_delay {*}$core_arrival -min 0.1 [get_ports {rst_core_n}]

# Commands and read requests from the clk_meas logic at the centre of the top strip, up to
# 2,700 um away: 40% of the period leaves the top 9.1 ns for clock to output and the wire
set_input_delay {*}$meas_arrival -max 9.1 [get_ports {nco_valid nco_slot* nco_field* nco_data* lti_req lti_addr* rst_meas_n}]
set_input_delay {*}$meas_arrival -min 0.0 [get_ports {nco_valid nco_slot* nco_field* nco_data* lti_req lti_addr*}]
set_input_delay {*}$meas_arrival -min 0.1 [get_ports {rst_meas_n}]
set_output_delay {*}$meas_arrival -max 9.1 [get_ports {nco_ready lti_gnt lti_rvalid lti_rdata* lti_epoch}]
set_output_delay {*}$meas_arrival -min 0.0 [get_ports {nco_ready lti_gnt lti_rvalid lti_rdata* lti_epoch}]

# Scan ports carry no function in this mode, but they reach register pins and must stay
# constrained: they are timed on clk_core. The chains run straight to the top's scan ports
# across up to 4,000 um of the top strip, about 2.5 ns of buffered wire, and the top keeps
# 0.5 ns at each port, so 3.0 ns lies outside the partition on either side. The input's
# 3.4 ns leaves 0.4 ns over that.
set_input_delay {*}$core_arrival -max 3.4 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# Dump registers to the long integration's tap capture, clk_core to clk_meas. A slot's dump
# register loads on the clk_core edge on which its dump toggle flips, and holds until the
# integration has written the dump (the dump unit's busy count, whose assertion checks the
# write before the release). The integration sees the toggle at the next clk_meas edge, issues
# the tap read there and captures the tap two clk_meas edges later, so a capture comes at least
# one clk_meas period (four clk_core periods) after the load. Setup is therefore timed over four
# clk_core periods from the launch, and hold at the default edge. The integration's assertion
# checks in every test that the captured slot's register did not load in the clk_meas period
# before the capture.
set dump_registers [get_cells {dump_data[*]_reg}]
set tap_captures [get_cells {g_integration[*].u_integration.captured_tap[*]_reg g_integration[*].u_integration.negate_reg}]
# Setup over four clk_core periods, the least time from a dump register's load to a capture
set_multicycle_path -setup -start 4 -from $dump_registers -to $tap_captures
# Hold back at the load's own edge, where it stands without the setup multicycle
set_multicycle_path -hold -start 3 -from $dump_registers -to $tap_captures
