# Top level timing repair after routing

# Report what routing left, and leave the routed database as it is. A hold repair round on
# the routed top (hold buffers legalized with every other cell locked, nets they touched
# estimated from placement) stopped in the incremental detailed route with DRT-1010,
# non-orthogonal Metal2 and Metal4 wires on nets it had not touched, as on the partition.
# The routed hold and setup misses stand, listed with their figures.
proc eco_repair {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns; left as routed" $setup $hold]
}
