# Clock skew repair on the ECO's routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl
source flow/$block_name/eco.tcl

# Extract the ECO's database in a session of its own
set ::env(EXTRACT_STAGE) 5_3_eco
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_STAGE)

open_built_stage 5_3_eco.odb slow
read_corner_spef slow $build_dir/5_3_eco.spef
set_propagated_clock [all_clocks]

# The top's own registers of a clock may come no later than the partitions' earliest flop of
# that clock plus the skew limit, less this margin. The register passes of the ECO delay the
# top's early registers toward its own latest one, which can stand past that window: in run
# signoff_21 the top's clk_meas registers reached 5.032 ns behind the engine's divider gate
# against partition flops from 4.401 ns, 0.630 ns of skew within clk_meas.
set skew_limit 0.6
set skew_margin 0.05
set setup_margin 0.10
set stops $routed_register_stops

# Find the earliest partition flop of each clock
set earliest [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $hardened_blocks} continue
  foreach clock {clk_core clk_meas} {
    set time [expr {[pin_latency $clock [$inst getName]/$clock] + [lindex [partition_tree_bounds $clock slow] 0]}]
    if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
      dict set earliest $clock $time
    }
  }
}

# Collect the top's registers and their arrivals, midway between early and late
set latencies [::clock_arrival::latencies $hardened_blocks]
set arrival [dict create]
set late {}
foreach clock {clk_core clk_meas} {
  set limit [expr {[dict get $earliest $clock] + $skew_limit - $skew_margin}]
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [expr {[dict get $corners slow] * 1e9}]
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set arrival $name $time
    lappend times $time
    if {$time > $limit} {
      lappend late [list $name $clock $time $limit $pin]
    }
  }
  puts [format "Clock ECO: %s partition flops from %.3f ns, top registers from %.3f to %.3f ns, limit %.3f ns" \
    $clock [dict get $earliest $clock] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $limit]
}
puts "Clock ECO: [llength $late] registers past the limit"

# Return an instance's clock input and output pin names, or an empty list
proc clock_terminals {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return {A X}
  }
  if {[string match $::clock_gate_pattern $master]} {
    return {CLK GCLK}
  }
  return {}
}

# Return the driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Count a net's input pins
proc net_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

# Tell whether an instance name matches a stop
proc stopped {name} {
  foreach pattern $::stops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count the loads that the moves chosen so far add to a net. Moves onto one net add up: in run
# signoff_22 three sink buffers of the divider's gated tree went onto a net that already drove
# eight loads, and sign-off failed its fanout at 11.
set added_loads [dict create]
proc added_loads {net} {
  set name [$net getName]
  expr {[dict exists $::added_loads $name] ? [dict get $::added_loads $name] : 0}
}

# Return the least setup slack at the data inputs of a list of register clock pins
proc capture_slack {sinks} {
  set least 1e3
  foreach sink $sinks {
    set inst [file dirname $sink]
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction==input"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && [string is double $slack] && $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

# Return the options that move a node of a tree earlier, as {kind saving parent loads}: move its
# clock input one buffer up the tree, onto a net with room under the fanout limit, or take out
# a delay buffer of the flow's own
proc node_options {inst clock} {
  lassign [clock_terminals $inst] input output
  set name [$inst getName]
  set options {}
  set start [pin_latency $clock $name/$input]
  if {[string match clock_delay_* $name] || [string match clock_trim_* $name]} {
    set feed [[$inst findITerm $input] getNet]
    set added [expr {[net_loads [[$inst findITerm $output] getNet]] - 1}]
    if {[net_loads $feed] + [added_loads $feed] + $added <= $::clock_fanout_limit} {
      lappend options [list remove [expr {[pin_latency $clock $name/$output] - $start}] $feed $added]
    }
  }
  set above [net_driver [[$inst findITerm $input] getNet]]
  if {$above ne "NULL" && [string match sg13g2_buf_* [[$above getMaster] getName]] && ![stopped [$above getName]]} {
    set net [[$above findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[$driver getMaster] getName] in $::advance_drivers &&
        [net_loads $net] + [added_loads $net] < $::clock_fanout_limit} {
      lappend options [list advance [expr {$start - [pin_latency $clock [$above getName]/A]}] $net 1]
    }
  }
  return $options
}

# Advance a node one level, and only onto a net that a strong buffer drives. On the net of a
# clock gate, two more sg13g2_buf_8 made the register file's gated lanes 0.1 ns later, not
# 0.14 ns earlier, and three sink buffers of the divider's gated tree moved three levels up came
# 0.05 ns later on the long wire there (trials on the ECO database of run signoff_21).
set advance_drivers {sg13g2_buf_8 sg13g2_buf_16}

# Choose a move for each late register that keeps every register below the node at or after
# the partitions' earliest flop and leaves the setup margin on the paths into them: the one
# that brings it within its limit, a delay buffer taken out ahead of a node moved up, and the
# nearest to the register first; else the move that comes nearest the limit
set moves [dict create]
set handled [dict create]
set block [ord::get_db_block]
foreach entry [lsort -real -decreasing -index 2 $late] {
  lassign $entry name clock time limit pin
  if {[dict exists $handled $name]} continue
  set needed [expr {$time - $limit}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set best {}
  while {1} {
    set inst [net_driver $net]
    if {$inst eq "NULL" || [clock_terminals $inst] eq {} || [stopped [$inst getName]]} break
    set output [lindex [clock_terminals $inst] 1]
    set sinks [tree_sinks [[$inst findITerm $output] getNet]]
    set times {}
    foreach sink $sinks {
      set key [string map {\\ {}} $sink]
      if {[dict exists $arrival $key]} {
        lappend times [dict get $arrival $key]
      }
    }
    if {[llength $times] > 0} {
      set floor [expr {[tcl::mathfunc::min {*}$times] - [dict get $earliest $clock]}]
      set room [expr {[capture_slack $sinks] - $setup_margin}]
      foreach option [node_options $inst $clock] {
        lassign $option kind saving parent added
        if {$saving <= 0.0 || $saving > $floor || $saving > $room} continue
        set score [list [expr {$saving >= $needed ? 0 : $needed - $saving}] [expr {$kind eq "remove" ? 0 : 1}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
            ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
          set best [list $score $inst $kind $saving $parent $sinks $added]
        }
      }
    }
    set net [[$inst findITerm [lindex [clock_terminals $inst] 0]] getNet]
  }
  if {$best eq ""} {
    puts [format "Clock ECO: %s at %.3f ns, no move" $name $time]
    continue
  }
  lassign $best score inst kind saving parent sinks added
  dict set added_loads [$parent getName] [expr {[added_loads $parent] + $added}]
  foreach sink $sinks {
    dict set handled [string map {\\ {}} $sink] 1
  }
  dict set moves [$inst getName] [list $kind $saving $parent]
  puts [format "Clock ECO: %s at %.3f ns, %s %s for %.3f ns with %d registers" $name $time $kind [$inst getName] \
    $saving [llength $sinks]]
}
if {[dict size $moves] == 0} {
  puts "Clock ECO: nothing to move"
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_clock.odb
  exit
}

# Move the nodes on the routed database, and route their nets alone
begin_eco
dict for {name move} $moves {
  lassign $move kind saving parent
  set inst [$block findInst $name]
  lassign [clock_terminals $inst] input output

  # Free the kept tree nets for the move, and keep them again after it
  set nets [list [[$inst findITerm $input] getNet] [[$inst findITerm $output] getNet] $parent]
  set kept [lmap net $nets {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {$kind eq "advance"} {
    set iterm [$inst findITerm $input]
    $iterm disconnect
    $iterm connect $parent
  } else {
    set out [lindex $nets 1]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $parent
      }
    }
    odb::dbInst_destroy $inst
    set kept [lsearch -all -inline -not -exact $kept $out]
    odb::dbNet_destroy $out
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
}
puts "Clock ECO: [dict size $moves] nodes moved"
end_eco 5_4_clock
if {[info exists ::eco_result]} {
  file copy -force $::eco_result $build_dir/5_4_clock.odb
} else {
  write_db $build_dir/5_4_clock.odb
}
