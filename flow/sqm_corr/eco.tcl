# Correlator partition timing repair after routing

# Repair hold on the extracted parasitics when it misses, keeping setup as it is; a round
# reroutes the changed nets, so a routed database that meets hold is left as it is. Setup
# is not repaired here. A round that buffered the 272 slow drivers on paths within 0.45 ns of
# failing and resized 381 cells could not be routed: the incremental detailed route stopped on
# a pin without an access point (DRT-1231) in each of six attempts, one to four new pins each
# time (run sqm_corr_eco_1), so the setup misses stand as routed.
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
  end_eco 5_3_eco
}
