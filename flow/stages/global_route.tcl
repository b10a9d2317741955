# Global routing and antenna repair

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
# The corners of the tree stage, where the block names them (clock_corners), so that a step
# of the block's own that balances clocks measures them as in that stage
read_clock_settings
open_built_stage 4_cts.odb [expr {[info exists clock_corners] ? $clock_corners : {slow fast}}]

# Run the block's own steps ahead of routing: flow/BLOCK/route.tcl, where it exists, defines
# before_global_route, which edits the open database (the top puts antenna cells beside its
# partitions' pins there) and leaves it legal and connected
if {[file exists flow/$block_name/route.tcl]} {
  source flow/$block_name/route.tcl
  before_global_route
}

# Route; the router stops on overflow, so that detailed routing never starts from it
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack 5_1_routed_before_repair

# Run the block's own steps on the routed wires, where flow/BLOCK/route.tcl defines
# after_global_route, inside the incremental route, so that the cells that it adds through
# the resizer are routed with the repair's (cells made directly in the database there
# stopped the repair with EST-0104); then repair slew, capacitance and setup on the routed wires, which
# are longer than placement's estimate (the partition lost 0.66 ns from the tree to global
# route in run sqm_corr_route_1, and its SRAM outputs passed their 64 fF limit only once
# routed), then route the changed nets again. Setup is repaired by sizing, pin swaps and
# cloning alone: with buffering, one round strung 38 single buffers on a scan path, which
# ended 1.93 ns short once legalized, and removing buffers once the router holds the nets
# crashed it (in GlobalRouter::removeNet) or broke its edge usage (GRT-0228).
global_route -start_incremental
if {[info procs after_global_route] ne ""} {
  after_global_route
}
repair_electrical
repair_timing -setup -setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0.0}] -repair_tns 100 -skip_buffering -skip_buffer_removal
if {[info exists route_hold_repair] && $route_hold_repair} {
  repair_hold
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_global_route.incremental.congestion.rpt
estimate_parasitics -global_routing
report_corner_slack 5_1_routed_after_repair

# Repair antennas with diodes, keeping 30% below the rule's ratio
repair_antennas_on_kept_nets $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/5_1_global_route.antennas.txt

estimate_parasitics -global_routing
report_clock_trees 5_1_global_route
report_corner_slack 5_1_global_route
report_timing_summary 5_1_global_route
write_db $build_dir/5_1_global_route.odb
