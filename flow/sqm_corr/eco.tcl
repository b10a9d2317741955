# Correlator partition timing repair after routing

# Repair setup by sizing, and hold where it misses, on the extracted parasitics, then route the
# changed nets again; a routed database that meets both is left as it is. Setup is repaired
# without new cells: a round that buffered 272 slow drivers could not be routed (DRT-1231 in six
# attempts, run sqm_corr_eco_1), and repair_timing cannot buffer on extracted wires (RSZ-0075).
# Hold is not padded to its margin while it is met: 106 hold buffers for 0.05 ns more congested
# the incremental global route (GRT-0116).
proc eco_repair {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
  if {$setup >= 0.0 && $hold >= 0.0} {
    puts "ECO: setup and hold are met, nothing to repair"
    return
  }
  begin_eco
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning
  }
  if {[sta::worst_slack_cmd min] < 0.0} {
    repair_hold
  }
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns after repair, on the wires as extracted" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  end_eco $stage
}
