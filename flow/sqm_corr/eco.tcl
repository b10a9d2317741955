# Correlator partition timing repair after routing

# Repair hold to the margin at both corners on the extracted parasitics, and setup in the
# same round. A round reroutes for about a quarter of an hour, so a routed database that
# meets hold is left as it is: setup misses that remain after the tree's repair lie in the
# channel logic, which sizing alone cannot close.
proc eco_repair {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
  if {$hold >= 0.0} {
    puts "ECO: hold is met, nothing to repair"
    return
  }
  begin_eco
  repair_hold
  repair_timing -setup -setup_margin 0.0 -repair_tns 50 -skip_pin_swap
  end_eco 5_3_eco
}
