# Global routing and antenna repair

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
open_built_stage 4_cts.odb

# Run the block's own steps ahead of routing: flow/BLOCK/route.tcl, where it exists, defines
# before_global_route, which edits the open database (the top puts antenna cells beside its
# partitions' pins there) and leaves it legal and connected
if {[file exists flow/$block_name/route.tcl]} {
  source flow/$block_name/route.tcl
  before_global_route
}

# Route; the router stops on overflow, so that detailed routing never starts from it
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose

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
