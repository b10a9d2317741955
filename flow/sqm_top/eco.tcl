# Top level timing repair after routing

# Repair hold to the margin, with setup kept as it is, on the extracted parasitics. Setup is
# left alone here: the paths that miss it at the top are the engine's and the aligner's
# logic, which a routed database cannot close. A routed top that meets hold is left as it is.
proc eco_repair {} {
  set hold [sta::worst_slack_cmd min]
  puts [format "ECO: worst hold slack %.3f ns" [expr {$hold * 1e9}]]
  if {$hold >= $::hold_margin * 1e-9} {
    puts "ECO: nothing to repair"
    return
  }
  begin_eco
  repair_hold
  end_eco 5_3_eco
}
