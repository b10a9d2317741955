# Clock tree synthesis and repair

source flow/lib/common.tcl
source flow/lib/backend.tcl

# Read the block's clock settings: flow/BLOCK/clock.tcl defines build_clock_trees, which
# builds and balances every tree of the block on the placed database, and may name the
# corners of this session (clock_corners)
read_clock_settings
read_corner_views [expr {[info exists clock_corners] ? $clock_corners : {slow fast}}]
read_db $build_dir/3_place.odb
read_flow_constraints
set_wire_parasitics
set_clock_wire_parasitics
set_backend_routing_layers
set_dont_use $repair_dont_use_cells

# Build the trees
build_clock_trees

# Read the constraints again, so that port budgets count from the trees' mean arrival on the
# estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
if {[info procs clock_tree_drivers] ne ""} {
  clock_tree_drivers
}
estimate_parasitics -placement

# Give a buffer of its own to each register that a long tree net reaches too slowly
buffer_slow_clock_sinks $clock_sink_slew_limit

# Delay the early sinks of the trees that the block names (clock_trim: clocks, quantile of
# the reference, window, buffer and rounds)
if {[info exists clock_trim]} {
  trim_early_clock_sinks {*}$clock_trim
}

# Time the repair with the constraints' own drivers, where the block set others for its trees
if {[info procs clock_tree_drivers] ne ""} {
  read_flow_constraints
}

# Keep the trees from the repair that follows, where the block asks for it (keep_clock_nets)
if {[info exists keep_clock_nets] && $keep_clock_nets} {
  set clock_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
  set_dont_touch [get_nets $clock_nets]
  puts "Kept [llength $clock_nets] clock nets from repair"
}
estimate_parasitics -placement
report_clock_trees 4_1_tree
report_corner_slack 4_1_tree

# Repair slew, capacitance and fanout with room for the routed wires, then setup with the
# margin of placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[remove_rebuffer_chains $rebuffer_chain_limit] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering
}

# Legalize, then join new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack 4_1_cts
write_db $build_dir/4_1_cts.odb
