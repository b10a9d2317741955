# Hold repair after the clock tree

source flow/lib/common.tcl
source flow/lib/backend.tcl

# Repair a block with divided clocks at the fast corner alone: with the slow corner loaded
# too, a divided clock would take the slow latency up to its divider at the fast corner
if {[has_divided_clocks]} {
  open_built_stage 4_1_cts.odb fast
} else {
  open_built_stage 4_1_cts.odb {slow fast}
}
estimate_parasitics -placement
repair_hold

# Legalize, then join new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_trees 4_cts
report_corner_slack 4_cts
report_timing_summary 4_cts
write_db $build_dir/4_cts.odb
