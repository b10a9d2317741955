# Clock and utilization targets

source scripts/timing_views.tcl
set corner [setting CLOCK_CORNER slow]
set out [setting CLOCK_OUT build/checks/clock_targets]
set partition_placed [setting PARTITION_PLACED build/sqm_corr/3_place.odb]
set top_placed [setting TOP_PLACED build/sqm_top/3_place.odb]
file mkdir $out
puts "Clock and utilization targets at the $corner corner"
require_inputs [concat [level_inputs flat $corner func] [list $partition_placed $top_placed \
  $partition_run/layout/final.odb $top_run/layout/final.odb]]

# The specification's limits fail the check; the plan's budgets are only reported
set utilization_target 0.56
set utilization_tolerance 0.02
set insertion_limit [setting CLOCK_INSERTION_LIMIT 5.1]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set budget(top_to_pin) 2.4
set budget(pin_to_sink) 2.4
set budget(clock_pins) 0.10
set budget(trees) 0.15
set budget(tree) 0.20

# Print and keep one row: a limit fails the check when exceeded, a budget is met or over,
# and a figure without either is for information
set channel [open $out/$corner.txt w]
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
foreach {level state database} [list $partition_name "as placed" $partition_placed $partition_name final \
  $partition_run/layout/final.odb $top_name "as placed" $top_placed $top_name final $top_run/layout/final.odb] {
  lassign [utilization $database] whole outside
  set line [format "%-58s %7.1f%%  %.1f%% outside macros" "utilization of $level $state" [expr {100 * $whole}] \
    [expr {100 * $outside}]]
  if {$level eq $partition_name && $state eq "as placed"} {
    set met [expr {abs($whole - $utilization_target) <= $utilization_tolerance}]
    append line [format "  target %.1f%% within %.0f points  %s" [expr {100 * $utilization_target}] \
      [expr {100 * $utilization_tolerance}] [expr {$met ? "pass" : "FAIL"}]]
    if {!$met} {
      incr failures
    }
  }
  puts $line
  puts $channel $line
}

# Load the flat design, and take arrivals without the OCV derate, which stays in the slack.
# Asking for the worst slack brings the arrivals up to date.
load_level flat $corner func
unset_timing_derate
sta::worst_slack_cmd max
set partitions [lmap instance [partition_instances] {get_full_name $instance}]
set clocks {}
foreach name {clk_core clk_smp clk_meas hclk} {
  if {[get_clocks -quiet $name] eq ""} {
    puts "FAIL: the top defines no clock $name"
    exit 1
  }
  lappend clocks $name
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

# Sort every sink's latency by clock and place: a partition instance, the root, or top.
# Sinks clocked on the root of clk_core, ahead of its balance delay (the divider's registers,
# the root reset synchronizer and the lockup latch after them), lead its tree by design: they
# are those reached before the balance delay's output, and are reported apart.
set balance_pin [lindex [get_pins -quiet u_clock_reset.u_balance.u_delay/X] 0]
set root_limit [expr {$balance_pin eq "" ? "" : [clock_latency $balance_pin clk_core rise]}]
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
      if {$clock eq "clk_core" && $root_limit ne "" && $where eq "top" && $value < $root_limit} {
        set where root
      }
      dict lappend latency [list $clock $where] $value
      if {$sram} {
        dict lappend latency [list $clock sram] $value
      }
    }
  }
}

# Return the least, the largest and the mean of a list
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Return every latency of a clock, or those at one place
proc latencies {clock {place ""}} {
  set values {}
  dict for {key list} $::latency {
    lassign $key name where
    if {$name eq $clock && ($place eq "" ? $where ni {sram root} : $where eq $place)} {
      lappend values {*}$list
    }
  }
  return $values
}

# Hold the skew within each clock over all its sinks to the specification's limit
foreach clock $clocks {
  set values [latencies $clock]
  if {[llength $values] == 0} {
    puts "FAIL: $clock reaches no register"
    exit 1
  }
  lassign [spread $values] least largest
  row "skew within $clock, [llength $values] sinks" [expr {$largest - $least}] limit $skew_limit
  set values [latencies $clock root]
  if {[llength $values] > 0} {
    lassign [spread $values] least largest mean
    row "root registers of $clock ahead of the balance delay, [llength $values], mean latency" $mean
  }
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

# Report the skew between clk_core and each divided clock over any two sinks; the crossing
# report holds each crossing to the limit
lassign [spread [latencies clk_core]] core_least core_largest core_mean
foreach clock {clk_smp clk_meas} {
  lassign [spread [latencies $clock]] least largest mean
  row "skew clk_core to $clock, any two sinks" [expr {max($core_largest - $least, $largest - $core_least)}]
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

# Report the top's own trees against the same budget
foreach clock $clocks {
  set values [latencies $clock top]
  if {[llength $values] > 0} {
    lassign [spread $values] least largest
    row "$top_name: within the $clock tree, [llength $values] sinks" [expr {$largest - $least}] budget $budget(tree)
  }
}
close $channel

if {$failures > 0} {
  puts "FAIL: $failures clock and utilization targets missed at the $corner corner"
  exit 1
}
puts "pass: clock and utilization targets met at the $corner corner"
