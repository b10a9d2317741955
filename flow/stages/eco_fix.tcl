# Hold repair on the clock ECO's routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl

# Extract the clock ECO's database in a session of its own, since extracting here would drop the
# router's patches
set ::env(EXTRACT_STAGE) 5_4_clock
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_STAGE)

# Time it at the fast corner alone, on its routed wires
open_built_stage 5_4_clock.odb fast
read_corner_spef fast $build_dir/5_4_clock.spef
set margin 0.03
puts [format "ECO fix: worst hold slack %.3f ns at fast" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Collect the endpoints under the margin. repair_timing -hold met them only on the estimates
# of the nets it touched and changed nothing: in run signoff_20 it read -0.016 ns into a
# history SRAM's A_DIN[15] as +0.030 ns without a cell added, and sign-off found the miss.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
}
puts "ECO fix: [llength $endpoints] endpoints under $margin ns of hold"
if {[llength $endpoints] == 0} {
  file copy -force $build_dir/5_4_clock.odb $build_dir/5_4_fix.odb
  exit
}

# Put a delay cell in front of each, on the routed database, and route its nets alone
begin_eco
set index 0
foreach endpoint $endpoints {
  lassign $endpoint name slack
  set name_base fix_hold_$index
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
    -buffer_name $name_base -net_name ${name_base}_out
  puts [format "ECO fix: %s before %s, hold %.3f ns" $name_base $name $slack]
  incr index
}
estimate_parasitics -placement
puts [format "ECO fix: worst hold slack %.3f ns with the new nets estimated" [expr {[sta::worst_slack_cmd min] * 1e9}]]
end_eco 5_4_fix
if {[info exists ::eco_result]} {
  file copy -force $::eco_result $build_dir/5_4_fix.odb
} else {
  write_db $build_dir/5_4_fix.odb
}
