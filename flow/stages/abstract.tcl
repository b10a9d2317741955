# Abstract of a hardened block

source flow/lib/common.tcl
source flow/lib/backend.tcl
set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set parasitics $build_dir/[file rootname $source].spef

# Leave the clock pins undriven in the timing view, since write_timing_model counts their
# driving cell into every arc; the level above drives them through its own tree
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
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

# Open the database at one corner: a placement with ideal clocks, or a later stage with its
# trees, and with extracted parasitics once it is routed
if {$source eq "3_place.odb"} {
  open_stage $source $corner
  estimate_parasitics -placement
} else {
  open_built_stage $source $corner
  if {[file exists $parasitics]} {
    read_corner_spef $corner $parasitics
  } else {
    estimate_parasitics -placement
  }
}

# Outline, pins and obstructions for the level above. The obstructions follow the wires of the
# stage the abstract is written from, so the top is routed only against the final one: routed
# against the tree stage's, 169 top wires touched the partition's later wires (top LVS in run
# sqm_top_route_2). Blocking each used layer over the whole outline hides the partition's
# TopMetal1 supply straps from the top's grid (PSM-0069).
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/$design_name.lef
}

# Timing view at one corner, from the functional constraints; one session for each corner,
# since a session with several gives every view the slow clock to output
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build_dir/${design_name}_$corner.lib

# Clock sinks behind each clock pin at this corner: their number and mean latency from the pin,
# midway between early and late, which the top's repair after routing reads to time its ports
# against the mean over both levels, as flat timing does (flow/sqm_top/eco.tcl)
set channel [open $build_dir/${design_name}_$corner.sinks w]
puts $channel "# clock pin, register clock pins behind it, their mean latency from the pin in ns; written by flow/stages/abstract.tcl"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] > 1} {
    error "abstract: more than one mean latency of $clock at $corner"
  }
  # Ideal clocks of a placement have no tree, and no latency
  set mean [expr {[dict size $means] == 1 ? [lindex [dict values $means] 0] * 1e9 : 0.0}]
  puts $channel [format "%s %d %.4f" $clock [dict size $pins] $mean]
}
close $channel
