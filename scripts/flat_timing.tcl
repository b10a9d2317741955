# Flat timing across the hierarchy

source scripts/timing_views.tcl
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out [setting FLAT_OUT build/checks/flat_timing]
set margin [setting FLAT_SLACK_MARGIN 0.0]
file mkdir $out
puts "Flat timing in $mode mode at the $corner corner, slack margin $margin ns"
load_level flat $corner $mode

# Keep the worst slack of each capturing clock, setup and hold, with recovery, removal and
# clock gating checks counted under the clock that captures them
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path_delay {max min} {
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {$clock eq "NULL"} continue
    set key [list [get_name $clock] $path_delay]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }

  # Sum the endpoints of each clock that miss the margin, zero unless a test asks for more
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set clock [$path_end target_clk]
    set slack [expr {[$path_end slack] * 1e9}]
    if {$clock eq "NULL" || $slack >= $margin} continue
    set key [list [get_name $clock] $path_delay]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    if {![dict exists $total $key]} {
      dict set total $key 0.0
      dict set failing $key 0
    }
    dict set total $key [expr {[dict get $total $key] + $slack - $margin}]
    dict incr failing $key
  }
}

# Print one line a clock; a clock that captures nothing means the link or constraints lost it
set channel [open $out/$mode.$corner.txt w]
set missed 0
set untimed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set line [format "flat %-5s %-4s %-9s" $mode $corner $clock]
  foreach {path_delay label} {max setup min hold} {
    set key [list $clock $path_delay]
    if {![dict exists $worst $key]} {
      append line "  $label none"
      incr untimed
      continue
    }
    if {![dict exists $total $key]} {
      dict set total $key 0.0
      dict set failing $key 0
    }
    append line [format "  %s WNS %7.3f TNS %9.3f failing %6d" $label [dict get $worst $key] \
      [dict get $total $key] [dict get $failing $key]]
    incr missed [dict get $failing $key]
  }
  puts $line
  puts $channel $line
}
close $channel

# Keep the worst paths of each kind for diagnosis
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $out/$mode.$corner.paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  >> $out/$mode.$corner.paths.txt

if {$untimed > 0} {
  puts "FAIL: $untimed checks of clocks in $mode mode at the $corner corner time no endpoint"
  exit 1
}
if {$missed > 0} {
  puts "FAIL: $missed endpoints miss in $mode mode at the $corner corner, see $out/$mode.$corner.paths.txt"
  exit 1
}
puts "pass: flat timing met in $mode mode at the $corner corner"
