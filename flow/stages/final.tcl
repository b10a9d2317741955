# Fill, final database and netlist

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/eco_route.tcl

# Open the database without constraints: they are read on the extraction below. A level
# whose ECO is followed by a fix stage names that stage's database (FINAL_SOURCE).
read_clock_settings
read_corner_views {slow fast}
read_db $build_dir/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_3_eco.odb"}]

# Fill the rows that remain open, then join every cell to the supplies
filler_placement $filler_cells
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v

# Stop on a net whose wire leaves a pin apart: the router's own check counts only spacing,
# shorts, area and grid, and passed three open nets after the partition's ECO (run
# sqm_corr_route_3)
check_open_nets

extract_corner_parasitics 6_final

# Read the constraints once the extraction is in, as sign-off does. The port budgets pick
# their reference register from the clock arrivals as they are read, and on the placement
# estimates the flow read input hold 0.022 ns tighter than sign-off.
set ::clock_tree_built 1
read_flow_constraints
report_clock_trees 6_final
report_corner_slack 6_final
report_timing_summary 6_final
check_antennas -report_file $build_dir/reports/6_final.antennas.txt

# Clock pin slew at the typical corner, in a session of its own; the stage stops on a miss
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/clock_slew.tcl >@ stdout 2>@ stderr
