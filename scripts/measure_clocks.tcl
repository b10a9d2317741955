# Mean clock arrivals of one level

source scripts/timing_views.tcl
set level $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set out $::env(MEASURE_OUT)

# Load the level alone as its sign-off times it, the top with the partition's Liberty view
puts "measure_clocks: $level alone, $mode mode, $corner corner"
load_level $level $corner $mode
sta::worst_slack_cmd max
set channel [open $out w]

# Take each clock's mean arrival at the registers as the constraints' port budgets take it,
# with the number of registers it is taken over
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    puts "FAIL: $clock has [dict size $means] mean arrivals at the $corner corner"
    exit 1
  }
  set mean [mean_clock_arrival $clock]
  puts $channel [format "mean_arrival.%s.%s.%s\t%.3f %d" $mode $corner $clock $mean [dict size $pins]]
  puts [format "measure_clocks: %s %.3f ns over %d registers" $clock $mean [dict size $pins]]
}
close $channel
puts "measure_clocks: done"
