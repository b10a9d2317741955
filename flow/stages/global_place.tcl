# Global placement

source flow/lib/common.tcl
open_stage 2_floorplan.odb
set_routing_layers_for_block
set_dont_use $dont_use_cells

# Spread to a density a little above the core's utilization, so that repair finds room
set placement_args [list -routability_driven -density $placement_density -pad_left 1 -pad_right 1]
if {![info exists timing_driven_placement] || $timing_driven_placement} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

write_db $build_dir/3_1_global_place.odb
