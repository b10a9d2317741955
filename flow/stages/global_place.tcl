# Global placement

source flow/lib/common.tcl
open_stage 2_floorplan.odb
set_routing_layers_for_block
set_dont_use $repair_dont_use_cells

# Spread to a density a little above the core's utilization, so that repair finds room
global_placement -routability_driven -timing_driven -density $placement_density -pad_left 1 -pad_right 1

write_db $build_dir/3_1_global_place.odb
