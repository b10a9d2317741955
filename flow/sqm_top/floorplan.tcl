# Top level floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48

# Sort the instances: partitions, SRAMs and the top's own cells
set partitions {}
set srams {}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] in $hardened_blocks} {
    lappend partitions [$inst getName]
  } elseif {[$master isBlock]} {
    lappend srams [$inst getName]
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partitions [lsort -dictionary $partitions]
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Row of partitions with plain channels, then the strip above them sized for the top's own
# cells and SRAMs at its utilization
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $partition_channel}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set strip_height [expr {($cell_area * $placement_growth / $strip_utilization + $sram_area) / $core_width}]
set strip_height [expr {max($strip_height, $strip_min_height)}]
set core_height [expr {ceil(($partition_height + $strip_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Cells %.0f um2, SRAMs %.0f um2, strip %.0f um high, die %.1f by %.1f um" \
  $cell_area $sram_area $strip_height $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/lib/tracks.tcl

# Spread the tie cells, one for each load
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre [expr {round(($core_x0 + $core_x1) / 2 / $site_width) * $site_width}]

# Put the partitions in a row on the south edge, pins facing the strip
set x $core_x0
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $core_y0] -orientation R0
  set x [expr {$x + $partition_width + $partition_channel}]
}

# Put the SRAMs on the north edge, pins facing south, clear of the centre where the bus
# and clock pins come in: the filter state SRAM just west of the gap, beside the engine;
# each history SRAM above its partition's satellites, the middle two beside the gap
set filter_sram {}
set history_srams {}
foreach name [lsort -dictionary $srams] {
  if {[string match *256x64* [[[$block findInst $name] getMaster] getName]]} {
    set filter_sram $name
  } else {
    lappend history_srams $name
  }
}
proc sram_width {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}
proc sram_height {name} {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
}
proc snap {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}
set gap_west [expr {$centre - $pin_gap / 2}]
set gap_east [expr {$centre + $pin_gap / 2}]
set filter_x [snap [expr {$gap_west - [sram_width $filter_sram]}]]
set history_x [list \
  [snap [expr {$core_x0 + $partition_width / 2 - [sram_width [lindex $history_srams 0]] / 2}]] \
  [snap [expr {$filter_x - $sram_gap - [sram_width [lindex $history_srams 1]]}]] \
  [snap $gap_east] \
  [snap [expr {$core_x1 - $partition_width / 2 - [sram_width [lindex $history_srams 3]] / 2}]]]
place_macro -macro_name $filter_sram -orientation R0 \
  -location [list $filter_x [expr {$core_y1 - [sram_height $filter_sram]}]]
foreach name $history_srams x $history_x {
  place_macro -macro_name $name -orientation R0 -location [list $x [expr {$core_y1 - [sram_height $name]}]]
}

# Keep cells clear of each SRAM, wider on the pin side
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set pin_halo [ord::microns_to_dbu $macro_pin_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $pin_halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Leave the channels between partitions plain: no rows beside them
set row_top [expr {[[[$block findInst [lindex $partitions 0]] getBBox] yMax] + [ord::microns_to_dbu $macro_pin_halo]}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $row_top} {
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

# Ports: front end and divider sync on the west edge of the strip, result bus on the
# east edge, bus, clocks and test on the north edge with the clocks at the centre
set strip_y0 [expr {$core_y0 + $partition_height}]
set_io_pin_constraint -region left:$strip_y0-$core_y1 -pin_names [get_ports {fe_* div_sync}]
set_io_pin_constraint -region right:$strip_y0-$core_y1 -pin_names [get_ports res_*]
set_io_pin_constraint -region top:[expr {$centre - 30}]-[expr {$centre + 30}] \
  -pin_names [get_ports {clk_core hclk scan_clk}]
set_io_pin_constraint -region top:$gap_west-$gap_east \
  -pin_names [get_ports {rst_n hresetn test_mode scan_en scan_in* scan_out* hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid: Metal1 rails, TopMetal1 and TopMetal2 straps, supply pins on TopMetal2
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps that cross them
define_pdn_grid -name partition_grid -macro -cells $hardened_blocks -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram_grid -macro -cells [lsort -unique [lmap name $srams {[[$block findInst $name] getMaster] getName}]] \
  -grid_over_boundary -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 16.0 -offset 4.0 -spacing 5.8
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen
