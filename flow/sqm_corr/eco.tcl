# Correlator partition timing repair after routing

# Repair setup and hold on the extracted parasitics, in one round, when either misses. A
# round reroutes the changed nets, so a routed database that meets both is left as it is.
proc eco_repair {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
  if {$hold >= 0.0 && $setup >= 0.0} {
    puts "ECO: setup and hold are met, nothing to repair"
    return
  }
  begin_eco
  if {$hold < 0.0} {
    repair_hold
  }
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap
  end_eco 5_3_eco
}
