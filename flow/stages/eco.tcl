# Timing repair on the routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl
# Corners of the session: a block's setup may name fewer (eco_corners), where several corners
# in one session would mix a divided clock's latencies
if {![info exists eco_corners]} {
  set eco_corners {slow fast}
}
open_built_stage 5_2_route.odb $eco_corners

# Read the routed wires' parasitics from the extraction stage, each corner with its wire
# capacitance; extracting in this session would drop the router's patches, and an ECO
# routed on top of that stopped with DRT-1010
foreach corner $corners {
  read_corner_spef $corner $build_dir/5_2_route.spef
}
report_clock_trees 5_2_route
report_corner_slack 5_2_route
report_timing_summary 5_2_route

# Repair what routing left: flow/BLOCK/eco.tcl, where it exists, defines eco_repair, which
# works on the routed database with its extracted parasitics and routes its changes
# incrementally (begin_eco and end_eco)
if {[file exists flow/$block_name/eco.tcl]} {
  source flow/$block_name/eco.tcl
  eco_repair
}

# Keep the routed database as it is when nothing was repaired
if {[info exists ::eco_record]} {
  write_db $build_dir/5_3_eco.odb
} else {
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
}
