# Hand-off views of one level

source flow/lib/common.tcl
source flow/lib/backend.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set database $::env(HANDOFF_DATABASE)

# Abstract and netlists come from the final database alone
if {$view eq "abstract"} {
  puts "handoff: $design_name: abstract of $database"
  read_db $database
  write_abstract_lef $out
  puts "handoff: wrote [file tail $out]"
  exit
}

# Netlists without the fillers, as the flow writes its own
if {$view eq "netlist"} {
  puts "handoff: $design_name: netlists of $database"
  read_db $database
  write_verilog -remove_cells $filler_cells $out.v
  puts "handoff: wrote [file tail $out].v"
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $out.pg.v
  puts "handoff: wrote [file tail $out].pg.v"
  exit
}

if {$view ne "timing"} {
  error "unknown view $view"
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set parasitics $::env(HANDOFF_SPEF)

# Leave the clock pins undriven, since write_timing_model counts their driving cell into
# every arc. The level above drives them through its own tree.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  puts "handoff: driving cell on [llength $ports] ports, clock sources $clock_ports left undriven"
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

# Open the final database at this corner alone. With several corners in one session, every
# view takes the slow corner's clock to output, and the fast view hides hold.
puts "handoff: $design_name: $mode mode at the $corner corner"
read_views $corner
read_db $database

# Constraints as sign-off reads them, so that the functional view keeps scan_en held at 0,
# which the flow's own abstract frees
set clock_tree_built 1
read_constraints $sdc
read_corner_spef $corner $parasitics
report_parasitic_annotation

# Timing view of this mode and corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $out
puts "handoff: wrote [file tail $out]"
