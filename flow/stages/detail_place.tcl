# Repair and detailed placement

source flow/lib/common.tcl
open_stage 3_2_scan_chains.odb
set_routing_layers_for_block
set_dont_use $repair_dont_use_cells

# Buffer the ports, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
report_clock_slack 3_2_repair_design

# Repair setup with a small margin, since the clock tree and extraction still move slack
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_rebuffer_chains $rebuffer_chain_limit] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

# Legalize, then join new cells to the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_summary 3_place
write_db $build_dir/3_place.odb
