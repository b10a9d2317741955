# Floorplan, pins and power grid

source flow/lib/common.tcl
read_views
read_db $build_dir/2_1_scan.odb
read_flow_constraints

source flow/$block_name/floorplan.tcl

# Keep the RTL's own cells once the grid has connected them
keep_rtl_cells

# Stop on a supply pin that reaches no net, or a grid in pieces; cells move later
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

write_db $build_dir/2_floorplan.odb
