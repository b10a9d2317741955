# Crossing report

source scripts/timing_views.tcl
set level [setting CROSSING_LEVEL sqm_corr]
set corner [setting CROSSING_CORNER slow]
set out [setting CROSSING_OUT build/checks/crossings]
set skew_limit [setting CROSSING_SKEW_LIMIT 0.6]
file mkdir $out
puts "Crossings of $level at the $corner corner, skew limit $skew_limit ns"
load_level $level $corner func

# Take the clocks of the synchronous family that this level defines
set family {}
foreach name {clk_core clk_smp clk_meas} {
  if {[get_clocks -quiet $name] ne ""} {
    lappend family $name
  }
}
set expected [expr {$level eq "sqm_corr" ? {clk_core clk_meas} : {clk_core clk_smp clk_meas}}]
if {$family ne $expected} {
  puts "FAIL: $level defines the clocks $family, expected $expected"
  exit 1
}

# Find the launching register's clock pin, which the path passes just before its start point
proc launch_clock_pin {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return ""
  }
  set pins [[$path_end path] pins]
  set index [lsearch -exact $pins $start]
  if {$index < 0 || $index + 1 >= [llength $pins]} {
    return ""
  }
  return [lindex $pins $index+1]
}

# Collect the worst setup and hold path into every endpoint of each pair of clocks. A path
# group for each pair lets one search find them all.
set groups {}
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} continue
    group_path -name ${launch}_to_$capture -from [get_clocks $launch] -to [get_clocks $capture]
    lappend groups ${launch}_to_$capture
  }
}
set rows [dict create]
puts "Finding the paths of [llength $groups] pairs of clocks"
foreach {path_delay check} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $path_delay -path_group $groups -group_path_count 10000000 \
    -endpoint_path_count 1]
  foreach path_end $path_ends {
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [get_property $path_end endpoint_clock]]
    set capture_path [$path_end target_clk_path]
    set capture_pin ""
    set capture_edge rise
    if {$capture_path ne "NULL"} {
      set capture_pin [$capture_path pin]
      set capture_edge [expr {[$capture_path edge] eq "v" ? "fall" : "rise"}]
    }
    dict set rows [list $launch $capture [get_full_name [$path_end pin]]] $check \
      [list [expr {[$path_end slack] * 1e9}] [launch_clock_pin $path_end] $capture_pin $capture_edge \
        [get_full_name [get_property $path_end startpoint]]]
  }
  puts "[llength $path_ends] $check endpoints between clocks"
}

# Measure skew from the clock arrivals without the OCV derate, which stays in the slack.
# Asking for the worst slack brings the arrivals up to date.
unset_timing_derate
sta::worst_slack_cmd max
set latencies [dict create]
proc cached_latency {pin clock edge} {
  set key [list $pin $clock $edge]
  if {![dict exists $::latencies $key]} {
    dict set ::latencies $key [clock_latency $pin $clock $edge]
  }
  return [dict get $::latencies $key]
}

# Judge every endpoint: slack at least zero, and the skew of its worst setup and worst hold
# path within the limit; a path launched from a port has no launching register and no skew
set table [open $out/$level.$corner.tsv w]
puts $table [join {level corner launch capture endpoint setup_ns hold_ns skew_ns verdict from} \t]
set summary [dict create]
dict for {key checks} $rows {
  lassign $key launch capture endpoint
  set slack(setup) ""
  set slack(hold) ""
  set skew ""
  set from ""
  foreach check {setup hold} {
    if {![dict exists $checks $check]} continue
    lassign [dict get $checks $check] slack($check) launch_pin capture_pin capture_edge start
    if {$from eq ""} {
      set from $start
    }
    if {$launch_pin eq "" || $capture_pin eq ""} continue
    set launch_latency [cached_latency $launch_pin $launch [active_edge $launch_pin]]
    set capture_latency [cached_latency $capture_pin $capture $capture_edge]
    if {$launch_latency eq "" || $capture_latency eq ""} continue
    set path_skew [expr {$capture_latency - $launch_latency}]
    if {$skew eq "" || abs($path_skew) > abs($skew)} {
      set skew $path_skew
    }
  }
  set misses {}
  foreach check {setup hold} {
    if {$slack($check) ne "" && $slack($check) < 0.0} {
      lappend misses $check
    }
  }
  if {$skew ne "" && abs($skew) > $skew_limit} {
    lappend misses skew
  }
  set verdict [expr {[llength $misses] ? [join $misses ,] : "met"}]
  set fields [list $level $corner $launch $capture $endpoint]
  foreach value [list $slack(setup) $slack(hold) $skew] {
    if {$value eq ""} {
      lappend fields -
    } else {
      lappend fields [format %.3f $value]
    }
  }
  puts $table [join [concat $fields [list $verdict $from]] \t]

  # Keep the count, worst slacks, largest skew and misses of each pair of clocks
  set pair [list $launch $capture]
  dict update summary $pair entry {
    dict incr entry endpoints
    dict incr entry missed [expr {[llength $misses] > 0}]
    foreach {name value} [list setup $slack(setup) hold $slack(hold)] {
      if {$value ne "" && (![dict exists $entry $name] || $value < [dict get $entry $name])} {
        dict set entry $name $value
      }
    }
    if {$skew ne "" && (![dict exists $entry skew] || abs($skew) > abs([dict get $entry skew]))} {
      dict set entry skew $skew
    }
  }
}
close $table

# Print one line for each pair of clocks and the verdict of this level and corner
set channel [open $out/$level.$corner.txt w]
set endpoints 0
set missed 0
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} continue
    set pair [list $launch $capture]
    set line [format "%-8s %-4s %-8s -> %-8s" $level $corner $launch $capture]
    if {![dict exists $summary $pair]} {
      append line "      0 endpoints"
    } else {
      set entry [dict get $summary $pair]
      append line [format " %6d endpoints" [dict get $entry endpoints]]
      foreach name {setup hold skew} {
        if {[dict exists $entry $name]} {
          append line [format "  %s %7.3f" $name [dict get $entry $name]]
        } else {
          append line "  $name       -"
        }
      }
      append line [format "  missed %d" [dict get $entry missed]]
      incr endpoints [dict get $entry endpoints]
      incr missed [dict get $entry missed]
    }
    puts $line
    puts $channel $line
  }
}
close $channel
if {$endpoints == 0} {
  puts "FAIL: no crossing found in $level at the $corner corner"
  exit 1
}
if {$missed > 0} {
  puts "FAIL: $missed of $endpoints crossing endpoints of $level miss at the $corner corner"
  exit 1
}
puts "pass: $endpoints crossing endpoints of $level met at the $corner corner"
