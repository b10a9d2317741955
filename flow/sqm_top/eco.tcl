# Top level timing repair after routing

# Repair hold to the margin, with setup kept as it is. Setup is left alone here: the paths
# that miss it at the top start at the divider and the front-end ports, which a routed
# database cannot close. A routed top that meets hold is left as it is. The resizer
# estimates each net it touches from placement, since on the routed partition estimating one
# from the incremental global routes stopped it (RSZ-0074); every other net keeps its
# extracted parasitics.
proc eco_repair {} {
  set hold [sta::worst_slack_cmd min]
  puts [format "ECO: worst hold slack %.3f ns" [expr {$hold * 1e9}]]
  if {$hold >= $::hold_margin * 1e-9} {
    puts "ECO: nothing to repair"
    return
  }
  begin_eco
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/5_2_route.spef
  }
  repair_hold
  hold_unchanged_cells LOCKED
  end_eco 5_3_eco
  hold_unchanged_cells PLACED
}

# Set the placement status of every cell that the ECO left as it was, so that only new cells
# move while they are legalized, and the routed wires of the others stay on their pins
proc hold_unchanged_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_record $name] || [[$inst getMaster] isBlock]} continue
    if {[lrange [dict get $::eco_record $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus $status
    }
  }
}
