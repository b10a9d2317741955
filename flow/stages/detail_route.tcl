# Detailed routing

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
read_views
read_db $build_dir/5_1_global_route.odb
set_backend_routing_layers

# Fill the rows before routing, which then routes around the fillers' rails
filler_placement $filler_cells
check_placement -verbose
global_connect

route_details $build_dir/reports/5_2_route.drc.rpt

# Repair antennas that routing left, and route the diodes' nets again; two rounds left one
# partition net at a ratio of 211 (run sqm_corr_route_1)
set antenna_rounds 4
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas_on_kept_nets $diode_cell -ratio_margin 10
  filler_placement $filler_cells
  global_connect
  route_details $build_dir/reports/5_2_route.drc.rpt
  incr round
}
check_antennas -report_file $build_dir/reports/5_2_route.antennas.txt
set violations [count_violations $build_dir/reports/5_2_route.drc.rpt]
puts "Router violations: $violations"

# Keep the database for inspection, but stop the flow on any violation
write_db $build_dir/5_2_route.odb
if {$violations > 0} {
  error "detailed routing left $violations violations"
}
