# Clock and utilization targets

source scripts/timing_views.tcl
set corner [setting CLOCK_CORNER slow]
set out [setting CLOCK_OUT build/checks/clock_targets]
set level [setting CLOCK_LEVEL flat]
set partition_placed [setting PARTITION_PLACED build/sqm_corr/3_place.odb]
set top_placed [setting TOP_PLACED build/sqm_top/3_place.odb]
file mkdir $out

# The specification's limits fail the check; the plan's budgets are only reported
set utilization_target 0.56
set utilization_tolerance 0.02
set insertion_limit [setting CLOCK_INSERTION_LIMIT 5.1]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set budget(top_to_pin) 2.7
set budget(pin_to_sink) 2.3
set budget(clock_pins) 0.10
set budget(trees) 0.07
set budget(tree) 0.40

# Print and keep one row: a limit fails the check when exceeded, a budget is met or over,
# and a figure without either is for information
set report_name [expr {$level eq "flat" ? $corner : "$level.$corner"}]
set channel [open $out/$report_name.txt w]
set failures 0
proc row {name value {kind info} {limit ""}} {
  set line [format "%-58s %8.3f" $name $value]
  if {$kind eq "limit"} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr ::failures
    }
    append line [format "  limit  %6.3f  %s" $limit $verdict]
  } elseif {$kind eq "budget"} {
    append line [format "  budget %6.3f  %s" $limit [expr {$value <= $limit ? "met" : "over"}]]
  }
  puts $line
  puts $::channel $line
}

# Print and keep a line of text
proc note {text} {
  puts $text
  puts $::channel $text
}

# Tell whether a register's clock pin drives a clock, as a divider or a clock gate does
proc drives_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" combinational} && [sta::is_clock [$edge to_pin]]} {
      set found 1
      break
    }
  }
  $edges finish
  return $found
}

# Return a clock's latest path to a clock pin as {latency pins}, the pins from the sink back
# to the clock's source, or an empty list where the clock does not reach. The latency is the
# one that clock_latency gives.
proc clock_path {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
    if {$found eq "" || $time > [lindex $found 0]} {
      set found [list $time [$path pins]]
    }
  }
  $paths finish
  return $found
}

# Tell whether a pin belongs to a buffer or an inverter
set buffer_like [dict create]
proc on_buffer {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [get_property [$pin instance] ref_name]
  if {![dict exists $::buffer_like $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_like $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::buffer_like $master]
}

# Name the cell or port of a pin, with its master
proc cell_text {pin} {
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  set instance [$pin instance]
  return "[get_full_name $instance] ([get_property $instance ref_name])"
}

# Name the cell that drives a sink's clock and, behind buffers, the first other cell on the
# way back to the source, which is its clock gate where the branch is gated
proc driver_text {pin clock edge} {
  set pins [lindex [clock_path $pin $clock $edge] 1]
  if {[llength $pins] < 2} {
    return "no clock path"
  }
  set driver [lindex $pins 1]
  set text "from [cell_text $driver]"
  if {[on_buffer $driver]} {
    foreach above [lrange $pins 2 end] {
      if {![on_buffer $above]} {
        append text ", behind [cell_text $above]"
        break
      }
    }
  }
  return $text
}

# Show the earliest and latest five sinks of a tree with their arrival and driver; sinks are
# {latency pin edge} lists
proc tree_table {title clock sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set count [llength $sorted]
  note [format "%s, %d sinks from %.3f to %.3f ns" $title $count [lindex $sorted 0 0] [lindex $sorted end 0]]
  if {$count <= 10} {
    set shown [lmap sink $sorted {list sink {*}$sink}]
  } else {
    set shown [concat [lmap sink [lrange $sorted 0 4] {list earliest {*}$sink}] \
      [lmap sink [lrange $sorted end-4 end] {list latest {*}$sink}]]
  }
  foreach entry $shown {
    lassign $entry kind latency pin edge
    note [format "  %-8s %6.3f  %s  %s" $kind $latency [get_full_name [$pin instance]] [driver_text $pin $clock $edge]]
  }
}

# Return a register's arrivals of a clock, cached. A partition instance in the top alone
# stands for all its registers, so its pin's arrival comes back plus the shortest and the
# longest tree of the partition's abstract.
set arrival_cache [dict create]
proc arrivals {pin clock edge} {
  set key [list [get_full_name $pin] $clock $edge]
  if {![dict exists $::arrival_cache $key]} {
    set latency [clock_latency $pin $clock $edge]
    set values {}
    if {$latency ne ""} {
      if {[get_property [$pin instance] ref_name] eq $::partition_name} {
        foreach bound {min max} {
          lappend values [expr {$latency + [abstract_tree [lindex [split [get_full_name $pin] /] end] $bound $edge]}]
        }
      } else {
        set values [list $latency]
      }
    }
    dict set ::arrival_cache $key $values
  }
  return [dict get $::arrival_cache $key]
}

# Read the shortest or longest tree behind a clock pin of the partition's abstract
proc abstract_tree {pin bound edge} {
  if {![info exists ::abstract_text]} {
    set channel [open $::abstract_dir/${::partition_name}_$::corner.lib]
    set ::abstract_text [read $channel]
    close $channel
  }
  set start [string first "pin(\"$pin\")" $::abstract_text]
  set at [expr {$start < 0 ? -1 : [string first ${bound}_clock_tree_path $::abstract_text $start]}]
  set pattern [string map [list EDGE $edge] {cell_EDGE\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
  if {$at < 0 || ![regexp -start $at $pattern $::abstract_text -> value]} {
    error "the abstract gives no ${bound}_clock_tree_path for $pin"
  }
  return $value
}

# Hold the skew between clk_core and each divided clock on every crossing to the limit: for
# each endpoint of a path between them, every register in its fan-in on the launching clock
# against the capturing register. A pair with a partition of the top alone is only reported,
# since the abstract bounds its registers and the flat hierarchy times them.
proc crossing_skew {title} {
  foreach divided {clk_smp clk_meas} {
    if {[get_clocks -quiet $divided] eq ""} continue
    puts "Finding the crossings between clk_core and $divided"
    set endpoints 0
    set pairs 0
    set worst {}
    set bounded {}
    foreach {launch capture} [list clk_core $divided $divided clk_core] {
      set ends [dict create]
      foreach delay {max min} {
        foreach path_end [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
            -group_path_count 10000000 -endpoint_path_count 1] {
          set capture_path [$path_end target_clk_path]
          set endpoint [get_full_name [$path_end pin]]
          if {$capture_path eq "NULL" || [[$path_end pin] is_top_level_port] || [dict exists $ends $endpoint]} continue
          if {[[$capture_path pin] is_top_level_port]} continue
          dict set ends $endpoint [list [$path_end pin] [$capture_path pin] \
            [expr {[$capture_path edge] eq "v" ? "fall" : "rise"}]]
        }
      }
      dict for {endpoint entry} $ends {
        lassign $entry data_pin capture_pin capture_edge
        set capture_values [arrivals $capture_pin $capture $capture_edge]
        if {[llength $capture_values] == 0} continue
        incr endpoints
        foreach start [get_fanin -to $data_pin -startpoints_only -flat -trace_arcs enabled] {
          if {[$start is_top_level_port]} continue
          set launch_values [arrivals $start $launch [active_edge $start]]
          if {[llength $launch_values] == 0} continue
          incr pairs
          set abstract [expr {[llength $launch_values] > 1 || [llength $capture_values] > 1}]
          foreach launch_value $launch_values {
            foreach capture_value $capture_values {
              set skew [expr {$capture_value - $launch_value}]
              set pair [list [expr {abs($skew)}] $skew $start $launch $launch_value $capture_pin $capture $capture_value]
              if {$abstract} {
                if {$bounded eq "" || abs($skew) > [lindex $bounded 0]} {
                  set bounded $pair
                }
              } elseif {$worst eq "" || abs($skew) > [lindex $worst 0]} {
                set worst $pair
              }
            }
          }
        }
      }
    }
    if {$pairs == 0} {
      puts "FAIL: $title finds no register pair between clk_core and $divided"
      exit 1
    }
    if {$worst ne ""} {
      row "$title: crossing skew, clk_core and $divided" [lindex $worst 0] limit $::skew_limit
      note "  $endpoints endpoints, $pairs register pairs; worst [pair_text $worst]"
    }
    if {$bounded ne ""} {
      row "$title: crossing skew with a partition, clk_core and $divided" [lindex $bounded 0]
      note "  partition pins at the shortest and longest tree of the abstract; worst [pair_text $bounded]"
    }
  }
}

# Name the registers of a pair with their clocks and arrivals, and the skew
proc pair_text {pair} {
  lassign $pair size skew launch_pin launch launch_value capture_pin capture capture_value
  format "%s (%s, %.3f) to %s (%s, %.3f), %+.3f ns" [get_full_name [$launch_pin instance]] $launch $launch_value \
    [get_full_name [$capture_pin instance]] $capture $capture_value $skew
}

# Take arrivals without the OCV derate, which stays in the slack. Asking for the worst slack
# brings the arrivals up to date.
proc load_for_arrivals {level} {
  load_level $level $::corner func
  unset_timing_derate
  sta::worst_slack_cmd max
}

# Time a level alone in a session of its own: the partition's trees from its pins, and the
# crossings of either level
if {$level ne "flat"} {
  puts "Clock targets of $level alone at the $corner corner"
  load_for_arrivals $level
  if {$level eq $partition_name} {
    foreach clock {clk_core clk_meas} {
      set sinks {}
      foreach pin [sta::all_registers -clock_pins] {
        if {[drives_clock $pin]} continue
        set edge [active_edge $pin]
        set value [clock_latency $pin $clock $edge]
        if {$value ne ""} {
          lappend sinks [list $value $pin $edge]
        }
      }
      if {[llength $sinks] == 0} {
        puts "FAIL: $clock reaches no register of $level"
        exit 1
      }
      set values [lmap sink $sinks {lindex $sink 0}]
      row "$level alone: within the $clock tree" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        budget $budget(tree)
      tree_table "$level alone: $clock tree from its pin" $clock $sinks
    }
  }
  crossing_skew "$level alone"
  close $channel
  if {$failures > 0} {
    puts "FAIL: $failures clock targets of $level alone missed at the $corner corner"
    exit 1
  }
  puts "pass: clock targets of $level alone met at the $corner corner"
  exit 0
}

puts "Clock and utilization targets at the $corner corner"
require_inputs [lsort -unique [concat [level_inputs flat $corner func] [level_inputs $partition_name $corner func] \
  [level_inputs $top_name $corner func] [list $partition_placed $top_placed $partition_run/layout/final.odb \
  $top_run/layout/final.odb]]]

# Measure utilization in openroad, which reads the databases: cells and macros over the
# core, and cells alone over the core outside the macros, without fill and decap cells
set measure_script {
  read_db DATABASE
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts "UTILIZATION [expr {($cells + $macros) / $core_area}] [expr {$cells / ($core_area - $macros)}]"
}
proc utilization {database} {
  set output [exec openroad -no_init -no_splash << [string map [list DATABASE $database] $::measure_script] 2>@1]
  if {![regexp {UTILIZATION (\S+) (\S+)} $output -> whole outside]} {
    error "no utilization measured in $database: $output"
  }
  return [list $whole $outside]
}

# Hold the partition as placed to the floorplan's utilization, within the floorplan check's
# tolerance, and report the rest
foreach {name state database} [list $partition_name "as placed" $partition_placed $partition_name final \
  $partition_run/layout/final.odb $top_name "as placed" $top_placed $top_name final $top_run/layout/final.odb] {
  lassign [utilization $database] whole outside
  set line [format "%-58s %7.1f%%  %.1f%% outside macros" "utilization of $name $state" [expr {100 * $whole}] \
    [expr {100 * $outside}]]
  if {$name eq $partition_name && $state eq "as placed"} {
    set met [expr {abs($whole - $utilization_target) <= $utilization_tolerance}]
    append line [format "  target %.1f%% within %.0f points  %s" [expr {100 * $utilization_target}] \
      [expr {100 * $utilization_tolerance}] [expr {$met ? "pass" : "FAIL"}]]
    if {!$met} {
      incr failures
    }
  }
  note $line
}

# Time the partition and the top alone, one session each, before the flat hierarchy takes
# the memory. A session that ends without its report counts as a failure.
set level_reports {}
foreach alone [list $partition_name $top_name] {
  puts "Timing $alone alone in a session of its own"
  set report $out/$alone.$corner.txt
  file delete $report
  set ::env(CLOCK_LEVEL) $alone
  set status [catch {exec timeout 3600 sta -no_init -exit scripts/clock_targets.tcl > $out/$alone.$corner.log 2>@1}]
  unset ::env(CLOCK_LEVEL)
  set missed 0
  if {[file exists $report]} {
    set report_channel [open $report]
    set text [string trimright [read $report_channel]]
    close $report_channel
    lappend level_reports $text
    set missed [regexp -all -line {  FAIL$} $text]
  }
  if {$status != 0 && $missed == 0} {
    puts "FAIL: the session of $alone alone stopped, see $out/$alone.$corner.log"
    set missed 1
  }
  incr failures $missed
  puts "Session of $alone alone: [expr {$status == 0 ? "passed" : "failed"}]"
}

# Load the flat design
load_for_arrivals flat
set partitions [lmap instance [partition_instances] {get_full_name $instance}]
set clocks {}
foreach name {clk_core clk_smp clk_meas hclk} {
  if {[get_clocks -quiet $name] eq ""} {
    puts "FAIL: the top defines no clock $name"
    exit 1
  }
  lappend clocks $name
}

# Find the clock root of the dividers: the registers in the fan-in of the divided clocks'
# sources, and on their clk_core path back from the clock pin, the first cell that is no
# buffer or inverter (the root mux), or the clock port
set dividers {}
set root_pins {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port]} continue
    set pins [lindex [clock_path $pin clk_core [active_edge $pin]] 1]
    foreach above [lrange $pins 1 end] {
      if {![on_buffer $above]} {
        lappend root_pins [get_full_name $above]
        break
      }
    }
    if {[get_full_name $pin] ni [lmap divider $dividers {get_full_name $divider}]} {
      lappend dividers $pin
    }
  }
}
set root_pins [lsort -unique $root_pins]
if {[llength $dividers] == 0 || [llength $root_pins] == 0} {
  puts "FAIL: no register drives a divided clock from clk_core"
  exit 1
}
puts "Dividers: [lmap pin $dividers {get_full_name [$pin instance]}], clock root at $root_pins"

# Tell whether clk_core reaches a sink of the top from the dividers' root through buffers
# alone, as it reaches the dividers
proc on_root {pin edge} {
  foreach above [lrange [lindex [clock_path $pin clk_core $edge] 1] 1 end] {
    if {[get_full_name $above] in $::root_pins} {
      return 1
    }
    if {![on_buffer $above]} {
      return 0
    }
  }
  return 0
}

# Sort every sink's latency by clock and place: a partition instance, the root, or top.
# Sinks are {latency pin edge} lists.
puts "Measuring the clock latency of every register"
set latency [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[drives_clock $pin]} continue
  set name [get_full_name $pin]
  set place top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set place $partition
    }
  }
  set sram [expr {[get_property [$pin instance] ref_name] in $sram_names}]
  set edge [active_edge $pin]
  foreach clock $clocks {
    set value [clock_latency $pin $clock $edge]
    if {$value ne ""} {
      set where $place
      if {$clock eq "clk_core" && $where eq "top" && [on_root $pin $edge]} {
        set where root
      }
      dict lappend latency [list $clock $where] [list $value $pin $edge]
      if {$sram} {
        dict lappend latency [list $clock sram] [list $value $pin $edge]
      }
    }
  }
}

# Return every sink of a clock, or those at one place
proc sinks {clock {place ""}} {
  set found {}
  dict for {key list} $::latency {
    lassign $key name where
    if {$name eq $clock && ($place eq "" ? $where ni {sram root} : $where eq $place)} {
      lappend found {*}$list
    }
  }
  return $found
}

# Return every latency of a clock, or those at one place
proc latencies {clock {place ""}} {
  lmap sink [sinks $clock $place] {lindex $sink 0}
}

# Return the least, the largest and the mean of a list
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Collect the registers on the dividers' clock root, the dividers among them, which the tree's
# sinks above leave out
set root_sinks [sinks clk_core root]
set root_names [lmap sink $root_sinks {get_full_name [lindex $sink 1]}]
set divider_names {}
foreach pin $dividers {
  lappend divider_names [get_full_name $pin]
  if {[get_full_name $pin] ni $root_names} {
    set edge [active_edge $pin]
    lappend root_sinks [list [clock_latency $pin clk_core $edge] $pin $edge]
  }
}

# Hold the skew within each clock to the specification's limit over every sink, the root's
# registers and the dividers included
foreach clock $clocks {
  set every [sinks $clock]
  if {$clock eq "clk_core"} {
    lappend every {*}$root_sinks
  }
  if {[llength $every] == 0} {
    puts "FAIL: $clock reaches no register"
    exit 1
  }
  set sorted [lsort -real -index 0 $every]
  set least [lindex $sorted 0 0]
  set largest [lindex $sorted end 0]
  row "skew within $clock, [llength $sorted] sinks" [expr {$largest - $least}] limit $skew_limit
  note [format "  earliest %.3f %s, latest %.3f %s" $least [get_full_name [lindex $sorted 0 1]] \
    $largest [get_full_name [lindex $sorted end 1]]]
}

# Report the tree's sinks of clk_core apart from the root's registers
lassign [spread [latencies clk_core]] least largest
row "skew within clk_core, tree sinks alone" [expr {$largest - $least}]
lassign [spread [lmap sink $root_sinks {lindex $sink 0}]] least largest
note [format "registers on the dividers' clock root, %d, from %.3f to %.3f ns" [llength $root_sinks] $least $largest]
foreach sink [lsort -real -index 0 $root_sinks] {
  lassign $sink value pin edge
  note [format "  %-8s %6.3f  %s  %s" [expr {[get_full_name $pin] in $divider_names ? "divider" : "root"}] $value \
    [get_full_name [$pin instance]] [driver_text $pin clk_core $edge]]
}

# Hold the insertion delay from the top's clock pin to the partitions' registers and every
# SRAM to the specification's limit, dividers included
foreach clock $clocks {
  set values [latencies $clock sram]
  foreach partition $partitions {
    lappend values {*}[latencies $clock $partition]
  }
  if {[llength $values] > 0} {
    row "insertion of $clock, partition registers and SRAMs" [tcl::mathfunc::max {*}$values] limit $insertion_limit
  }
  set values [latencies $clock top]
  if {[llength $values] > 0} {
    row "insertion of $clock, registers of $top_name" [tcl::mathfunc::max {*}$values]
  }
}

# Hold every crossing between clk_core and the divided clocks to the limit, and report the
# difference of the mean arrivals
crossing_skew flat
lassign [spread [latencies clk_core]] core_least core_largest core_mean
foreach clock {clk_smp clk_meas} {
  lassign [spread [latencies $clock]] least largest mean
  row "skew clk_core to $clock, mean arrivals" [expr {abs($mean - $core_mean)}]
}

# Find a partition pin's arrival at the loads of its net inside the partition
proc pin_arrival {partition clock} {
  set values {}
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/$clock]] {
    if {[$pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set value [clock_latency $pin $clock]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "$clock does not reach the loads of $partition/$clock"
  }
  return [tcl::mathfunc::min {*}$values]
}

# Report each partition against the plan's budgets
foreach partition $partitions {
  set inside {}
  foreach clock {clk_core clk_meas} {
    set arrival($clock) [pin_arrival $partition $clock]
    row "$partition: top pin to partition pin, $clock" $arrival($clock) budget $budget(top_to_pin)
    lassign [spread [latencies $clock $partition]] least largest mean
    row "$partition: partition pin to sink, $clock" [expr {$largest - $arrival($clock)}] budget $budget(pin_to_sink)
    row "$partition: within the $clock tree" [expr {$largest - $least}] budget $budget(tree)
    lappend inside [expr {$mean - $arrival($clock)}]
  }
  row "$partition: between its two clock pins" [expr {abs($arrival(clk_core) - $arrival(clk_meas))}] \
    budget $budget(clock_pins)
  row "$partition: between its two trees, mean insertion" [expr {abs([lindex $inside 0] - [lindex $inside 1])}] \
    budget $budget(trees)
}

# Report the top's own trees against the same budget, with the sinks that set their spread
foreach clock $clocks {
  set found [sinks $clock top]
  if {[llength $found] > 0} {
    set values [lmap sink $found {lindex $sink 0}]
    lassign [spread $values] least largest
    row "$top_name: within the $clock tree, [llength $values] sinks" [expr {$largest - $least}] budget $budget(tree)
    tree_table "$top_name: $clock tree from the top's clock pin" $clock $found
  }
}

# Add the reports of the levels alone
foreach text $level_reports {
  note $text
}
close $channel

if {$failures > 0} {
  puts "FAIL: $failures clock and utilization targets missed at the $corner corner"
  exit 1
}
puts "pass: clock and utilization targets met at the $corner corner"
