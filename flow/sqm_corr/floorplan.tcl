# Correlator partition floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48

# Size the core for its utilization as placed. Repair, tie cells and the timing-driven
# placer add about 11% to the synthesized cell area: with 1.18 the partition placed at
# 52.5% (run sqm_corr_place_4), and 1.18 x 52.5 / 56 gives 1.11
set placement_growth 1.11
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Outline long edge east to west; the margin carries the pins
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_height [expr {sqrt($core_area / 2.0)}]
set die_height [expr {round(($core_height + 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/lib/tracks.tcl

# Spread the tie cells, one for each load
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]

# Find the two band SRAMs; the L1 one comes first by name
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
set sram_width 784.48
set sram_height 64.36

# Put both SRAMs on the south edge, mirrored so that their pins face north, unless the
# core is too narrow; then the L5 SRAM goes to the west end of the north edge, pins south.
# The east one keeps a small margin, since placement moves a macro onto the track grid.
set sram_gap 60.0
set snap_margin 1.0
set both_south [expr {$core_x1 - $core_x0 >= 2 * $sram_width + $sram_gap}]
if {$both_south} {
  place_macro -macro_name [lindex $srams 0] -location [list $core_x0 $core_y0] -orientation MX
  place_macro -macro_name [lindex $srams 1] -location [list [expr {$core_x1 - $sram_width - $snap_margin}] $core_y0] -orientation MX
  set port_region_x0 $core_x0
} else {
  puts "Core narrower than two SRAMs: the L5 SRAM moves to the north edge"
  place_macro -macro_name [lindex $srams 0] -location [list $core_x0 $core_y0] -orientation MX
  place_macro -macro_name [lindex $srams 1] -location [list $core_x0 [expr {$core_y1 - $sram_height}]] -orientation R0
  set port_region_x0 [expr {$core_x0 + $sram_width + $macro_halo}]
}

# Keep cells clear of each SRAM: a wider strip on the pin side for their escape
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set pin_halo [ord::microns_to_dbu $macro_pin_halo]
  if {[$inst getOrient] eq "MX"} {
    set below $halo
    set above $pin_halo
  } else {
    set below $pin_halo
    set above $halo
  }
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

# Put every port on the north edge: clocks and resets at the centre, samples and test
# ports to the west, commands and the read port to the east
set centre [expr {($port_region_x0 + $core_x1) / 2}]
set_io_pin_constraint -region top:[expr {$centre - 40}]-[expr {$centre + 40}] \
  -pin_names [get_ports {clk_core clk_meas rst_core_n rst_meas_n}]
set_io_pin_constraint -region top:$port_region_x0-[expr {$centre - 60}] \
  -pin_names [get_ports {smp_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:[expr {$centre + 60}]-$core_x1 \
  -pin_names [get_ports {nco_* lti_*}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid: Metal1 rails, Metal5 and TopMetal1 straps; the TopMetal1 straps are the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Metal5 runs along the rails, so the rails reach TopMetal1 through via stacks that pass
# between the Metal5 straps. Each strap sits midway between two rails and stays narrower
# than 1.4 um, from which the kit asks for two cuts on every via; wider straps left the
# nearby rails without a stack (PDN-0179).
set strap_pitch [expr {20 * $row_height}]
set metal5_width 1.2
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -pitch $strap_pitch \
  -offset [expr {2.5 * $row_height}] -spacing [expr {$strap_pitch / 2 - $metal5_width}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells [lsort -unique [lmap name $srams {[[$block findInst $name] getMaster] getName}]] \
  -grid_over_boundary -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 16.0 -offset 4.0 -spacing 5.8
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen
