# Top level timing repair after routing

# Report what routing left, and leave the routed database as it is. Two hold rounds on the
# routed top stopped in the incremental detailed route: one with DRT-1010 on nets it had not
# touched, after extracting in its own session, and one on the extraction stage's parasitics
# at the fast corner alone, whose three hold buffers on scan_in[17] and scan_in[18] left those
# port nets unconnected (DRT-0206, sqm_top_route_4). The top's scan inputs pass delay cells
# ahead of routing instead (flow/sqm_top/clock.tcl).
proc eco_repair {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns; left as routed" $setup $hold]
}
