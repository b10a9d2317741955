# Back-end procedures

# Kit cells and extraction rules of the back end; no decap among the fillers
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read the technology, cells, macros and hardened blocks, with timing at several corners
proc read_corner_views {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $::macro_names {
    read_lef [sram_lef $name]
  }
  foreach name $::hardened_blocks {
    read_lef $::env(BUILD_ROOT)/$name/$name.lef
  }
  define_corners {*}$corners
  set ::corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_liberty($corner)
    foreach name $::macro_names {
      read_liberty -corner $corner [sram_liberty $name $corner]
    }
    foreach name $::hardened_blocks {
      read_liberty -corner $corner $::env(BUILD_ROOT)/$name/${name}_$corner.lib
    }
  }
}

# Room that slew and capacitance repair leave for the routed wires, in percent: repaired at
# placement alone, 9 partition pins ended 21% over the slew limit and the SRAM outputs 21%
# over their capacitance limit (run sqm_corr_route_1). A block's clock settings may set their own.
set electrical_margin 25

# Slowest clock edge at a register that the tree may leave, at the slow corner as placed.
# The tree builder left two registers on a 800 um upper-level net of the partition's
# clk_meas tree, whose edge reached 209 ps at the typical corner (150 allowed) once routed.
set clock_sink_slew_limit 0.150
set clock_sink_buffer sg13g2_buf_8

# Return the location of a cell's pin in microns, at the middle of its shapes. An SRAM's clock
# pin lies up to 780 um from the macro's origin.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Give each register and latch clock pin whose edge is slower than the limit a buffer of its
# own, placed at the pin, so that the long net ends on a buffer input. Placed at the macro's
# origin, the buffer of the partition's west SRAM drove 0.08 pF of wire to the clock pin, which
# it reached 0.25 ns after the east SRAM's (2.441 against 2.196 ns, slow corner, placement
# wires of the release build), and the crossings from that SRAM's read data to clk_core
# registers showed 0.736 ns of skew once routed (run signoff_8).
proc buffer_slow_clock_sinks {limit} {
  set count [llength [get_cells -quiet clock_sink_buffer_*]]
  set first $count
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set location [pin_location $pin]

    # A kept clock net takes the buffer too, and stays kept
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $::clock_sink_buffer -load_pins [list $pin] -location $location \
      -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
    $net setDoNotTouch $kept
    puts [format "Clock sink %s: %.3f ns, buffered" [get_full_name $pin] $slew]
    incr count
  }
  puts "Clock sinks buffered: [expr {$count - $first}]"
  return [expr {$count - $first}]
}

# Delay the early sinks of the given clocks at the slow corner on the placement's wires, so
# that every register and macro clock pin of them comes within the window of the reference:
# the given time in ns, or else the given quantile of all their sinks' arrivals. The early
# pins on each net get one buffer in front of them together, placed at their centre; each
# round adds one such stage, and the rounds end when no pin is early. Clock gates, the
# registers that drive a generated clock, the cells named in skip and hardened blocks are
# left as they are. The tree
# builder hangs a few registers on upper-level buffers, which then reach them up to 0.30 ns
# before the rest (the partition's read_tap[1] of integration 0 at 1.865 ns against a clk_meas
# mean of 2.07 ns, release build), and that spread adds to the skew of every crossing between
# the trees.
proc trim_early_clock_sinks {clocks quantile window buffer rounds {time ""} {skip {}}} {
  set_propagated_clock [all_clocks]
  set dividers [concat [generated_clock_drivers] $skip]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set sinks {}
    foreach clock $clocks {
      foreach pin [all_registers -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match $::clock_gate_pattern $master] || $master in $::hardened_blocks} continue
        if {[get_full_name [get_cells -of_objects $pin]] in $dividers} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
          lappend sinks [list $arrival $pin]
        }
      }
    }
    set sorted [lsort -real -index 0 $sinks]
    set reference [expr {$time ne "" ? $time : [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}] 0]}]
    set limit [expr {$reference - $window}]
    puts [format "Trim %s, round %d: %d sinks from %.3f to %.3f ns, reference %.3f, limit %.3f" \
      $clocks $round [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] $reference $limit]
    set early [dict create]
    foreach sink $sorted {
      lassign $sink arrival pin
      if {$arrival >= $limit} break
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
    if {[dict size $early] == 0} break
    dict for {net pins} $early {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $pins]
      set name clock_trim_[incr ::clock_trim_buffers]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
  estimate_parasitics -placement
  puts "Trimmed the early sinks of $clocks with $added buffers"
  return $added
}
set clock_trim_buffers 0

# Move each clock gate whose registers arrive late up the tree, one buffer a round: its clock
# pin leaves its net for the net that feeds that net's driver, where the driver is a clock
# buffer whose name matches none of the stop patterns and whose input net has room under the
# kit's fanout limit (moved onto full nets, two gates left tree buffers with 10 and 12 loads,
# run signoff_12). A gate is late where its latest
# register arrives more than the window after the given time and their mean after it, at the
# slow corner on the placement's wires. The tree builder gives a large gated branch a deeper
# tree than its neighbours: the top's engine divider registers reached their clk_meas pins up
# to 0.8 ns after the rest of their tap (5.79 ns against 4.9, release build).
set clock_fanout_limit 8
proc advance_late_clock_gates {clocks time window rounds stop} {
  set_propagated_clock [all_clocks]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    array unset ::gate_above_net
    set gates [dict create]
    foreach clock $clocks {
      foreach pin [all_registers -clock_pins -clock $clock] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match $::clock_gate_pattern $master] || $master in $::hardened_blocks} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set gate [gate_above [get_nets -of_objects $pin]]
        if {$gate ne ""} {
          dict lappend gates $gate $arrival
        }
      }
    }
    set count 0
    dict for {gate times} $gates {
      if {[tcl::mathfunc::max {*}$times] <= $time + $window || [mean_of $times] <= $time} continue
      set iterm [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      set stopped 0
      foreach pattern $stop {
        if {[string match $pattern [$driver getName]]} {
          set stopped 1
        }
      }
      if {$stopped} continue
      set parent [[$driver findITerm A] getNet]
      set loads 0
      foreach other [$parent getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= $::clock_fanout_limit} continue
      $iterm disconnect
      $iterm connect $parent
      puts [format "Clock gate %s: registers up to %.3f ns, moved above %s" $gate [tcl::mathfunc::max {*}$times] \
        [$driver getName]]
      incr count
    }
    incr moved $count
    if {$count == 0} break
  }
  estimate_parasitics -placement
  puts "Moved clock gates of $clocks up the tree $moved times"
  return $moved
}

# Return the names of the cells in the fan-in of every generated clock's source: the
# registers of the dividers
proc generated_clock_drivers {} {
  set names {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
      foreach driver [get_fanin -to $source -startpoints_only -flat] {
        if {![$driver is_top_level_port]} {
          lappend names [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Return {port value} of each port that the functional constraints hold by case analysis,
# the scan enable aside, which the flow leaves free
proc case_ports {} {
  set channel [open $::sdc_files(func)]
  set text [read $channel]
  close $channel
  set found {}
  foreach {match value port} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} $text] {
    if {$port ne "scan_en"} {
      lappend found $port $value
    }
  }
  return $found
}

# Repair slew, capacitance and fanout with room for the routed wires. The resizer leaves a net
# alone while case analysis holds it constant, and the top's test_mode net then ran across the
# die from its pin unbuffered (6.73 ns of slew at its diodes, run sqm_top_route_3), so the
# case analysis is lifted while it repairs.
proc repair_electrical {} {
  set held [case_ports]
  foreach {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# Put a delay cell in front of every load of an input port's net, placed at the port's
# buffer, for a removal or hold check that repair does not see
proc delay_input_port {port cell} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} {
    error "delay_input_port: $port reaches no load"
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name delay_$port -net_name delay_$port
  puts "Input $port: delay cell $cell in front of [llength $loads] loads"
}

# Read the block's clock settings and build_clock_trees from flow/BLOCK/clock.tcl
proc read_clock_settings {} {
  uplevel #0 [list source flow/$::block_name/clock.tcl]
}

# Open a database whose clock trees are built; port budgets then count from their arrivals
proc open_built_stage {database {corners {slow fast}}} {
  read_clock_settings
  read_corner_views $corners
  read_db $::build_dir/$database
  set ::clock_tree_built 1
  read_flow_constraints
  set_wire_parasitics
  set_clock_wire_parasitics
  set_backend_routing_layers
  set_dont_use $::repair_dont_use_cells
}

# Estimate clock wires on the layers that global routing gives them, when the block names some
proc set_clock_wire_parasitics {} {
  if {[info exists ::clock_wire_layers]} {
    foreach target [wire_corners] {
      set_wire_rc -clock -layers $::clock_wire_layers {*}[lrange $target 1 end]
    }
  }
}

# Route signals on the block's own layers, and clocks on their own range when it has one.
# Global routing takes less off the lower layers than placement: with placement's 0.65 and
# 0.5 the partition, at 60% after the tree, still overflowed after 16 rounds of rerouting,
# and with these it routed in one minute.
proc set_backend_routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  if {[info exists ::clock_routing_layers]} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_routing_layers
  }
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-$::max_routing_layer 0.1
}

# Tell whether the block's constraints divide a clock. With several corners in one session,
# a divided clock takes the slow corner's latency up to its divider at the fast corner too,
# so hold is then repaired in a session with the fast corner alone.
proc has_divided_clocks {} {
  set channel [open $::sdc_files(func)]
  set text [read $channel]
  close $channel
  return [regexp {(?n)^\s*create_generated_clock} $text]
}

# Repair hold at every corner of the session with the block's margin, keeping setup as it is
proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin -setup_margin 0.0 -max_buffer_percent 10
}

# Report setup and hold of each capturing clock at each corner
proc report_corner_slack {stage} {
  set channel [open $::build_dir/reports/$stage.corners.txt w]
  foreach corner $::corners {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach path_delay {max min} {
      foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set clock [$path target_clk]
        if {$clock ne "NULL"} {
          dict set worst [list [get_name $clock] $path_delay] [expr {[$path slack] * 1e9}]
        }
      }
      foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set clock [$path target_clk]
        if {$clock eq "NULL"} continue
        set key [list [get_name $clock] $path_delay]
        set slack [expr {[$path slack] * 1e9}]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
        dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + $slack}]
        dict incr failing $key
      }
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set line [format "%s %-5s %-9s" $stage $corner $clock]
      foreach {path_delay label} {max setup min hold} {
        set key [list $clock $path_delay]
        if {![dict exists $worst $key]} {
          append line "  $label none"
          continue
        }
        set sum [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
        set count [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}]
        append line [format "  %s WNS %7.3f TNS %9.2f failing %5d" $label [dict get $worst $key] $sum $count]
      }
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# Return {mean min max} of a clock's insertion delay in ns at its registers and macros, at
# one corner, each pin counted midway between its early and late arrival
proc insertion_delay {clock corner {latencies ""}} {
  if {$latencies eq ""} {
    set latencies [::clock_arrival::latencies]
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Return how much later a reference clock reaches its sinks than a clock, at the slow corner
proc clock_gap {clock reference} {
  set latencies [::clock_arrival::latencies]
  return [expr {[lindex [insertion_delay $reference slow $latencies] 0] - [lindex [insertion_delay $clock slow $latencies] 0]}]
}

# Pad a clock's root with buffers next to its pin until its mean insertion delay at the slow
# corner comes within half a buffer of the reference clock's
proc pad_clock_root {clock reference buffer} {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [$box yMin]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gap [clock_gap $clock $reference]
  set step 0.0
  set count 0
  while {$gap > $step / 2 && $count < 40} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
      -location [list $x [expr {$y - 8.0 - 4.0 * $count}]] -buffer_name ${clock}_pad_$count
    incr count
    estimate_parasitics -placement
    set before $gap
    set gap [clock_gap $clock $reference]
    set step [expr {$before - $gap}]
  }
  puts [format "Padded %s with %d buffers, to %.3f ns before %s" $clock $count $gap $reference]
}

# Return the clock gate above a clock net, through buffers, or "" where the net is ungated
proc gate_above {net} {
  set name [get_full_name $net]
  if {![info exists ::gate_above_net($name)]} {
    set gate ""
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      if {[string match $::clock_gate_pattern [get_property $cell ref_name]]} {
        set gate [get_full_name $cell]
      } elseif {[llength $inputs] == 1} {
        set gate [gate_above [get_nets -of_objects $inputs]]
      }
    }
    set ::gate_above_net($name) $gate
  }
  return $::gate_above_net($name)
}

# Return the tree builder's latency buffer nearest above a clock net, through buffers and
# gates, or ""
proc delay_buffer_above {net} {
  set name [get_full_name $net]
  if {![info exists ::delay_above_net($name)]} {
    set found ""
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
      if {[string match delaybuf_* [get_full_name $cell]]} {
        set found [get_full_name $cell]
      } elseif {[string match $::clock_gate_pattern [get_property $cell ref_name]]} {
        set found [delay_buffer_above [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
      } elseif {[llength $inputs] == 1} {
        set found [delay_buffer_above [get_nets -of_objects $inputs]]
      }
    }
    set ::delay_above_net($name) $found
  }
  return $::delay_above_net($name)
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balance a clock's gated branches at the slow corner on the placement's wires. The tree
# builder balances a gate's branch against the free ones by whole chains of delay buffers,
# which left the partition's gated branches 0.53 ns apart in their mean arrival (run
# sqm_corr_route_3). Each round removes a delay buffer whose sinks all arrive late, or, once
# none is left to remove, puts buffers in front of each gate whose sinks arrive early, so
# that every branch comes within a buffer of the clock's mean arrival.
proc balance_clock_branches {clock buffer step rounds} {
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    array unset ::gate_above_net
    array unset ::delay_above_net
    set arrivals {}
    set gates [dict create]
    set delays [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      lappend arrivals $arrival
      set net [get_nets -of_objects $pin]
      set gate [gate_above $net]
      if {$gate ne ""} {
        dict lappend gates $gate $arrival
      }
      set delay [delay_buffer_above $net]
      if {$delay ne ""} {
        dict lappend delays $delay $arrival
      }
    }
    set target [mean_of $arrivals]
    puts [format "Balance %s, round %d: mean %.3f min %.3f max %.3f ns" $clock $round $target \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    # Remove the delay buffers above late sinks
    set removed 0
    dict for {delay times} $delays {
      if {[mean_of $times] - $target > 0.75 * $step && [tcl::mathfunc::min {*}$times] - $target > -0.25 * $step} {
        remove_buffers $delay
        incr removed
      }
    }
    if {$removed > 0} continue

    # Delay the gates of early sinks
    set added 0
    dict for {gate times} $gates {
      set count [expr {int(round(($target - [mean_of $times]) / $step))}]
      set inst [sta::sta_to_db_inst [get_cells $gate]]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name ${clock}_balance_[incr ::balance_buffers]
        insert_buffer -buffer_cell $buffer -load_pins [list $gate/CLK] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
        incr added
      }
    }
    if {$added == 0} break
  }
  estimate_parasitics -placement
}
set balance_buffers 0
set clock_gate_pattern sg13g2_*lgcp*

# Return the timer's pins on a database net, keyed by their database pins. Names of nets
# from generate blocks carry escaped brackets, so the net is found by object, not by name.
proc sta_pins_of {net} {
  foreach candidate [get_nets *] {
    if {[sta::sta_to_db_net $candidate] eq $net} {
      set pins [dict create]
      foreach pin [get_pins -of_objects $candidate] {
        dict set pins [sta::sta_to_db_pin $pin] $pin
      }
      return $pins
    }
  }
  error "no timer net for [$net getName]"
}

# Split every clock net whose driver has more loads than the kit's fanout limit of 8 into
# groups of at most 8 by position, each behind a buffer of the driver's kind, so that all
# loads of the net gain the same one stage. The tree builder left 16 loads on the hclk root
# and on the result port's clock gate (run sqm_top_route_1).
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      set master sg13g2_buf_8
    }
    set sta_pin [sta_pins_of $net]
    set keyed [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm $x $y
    }]
    set sorted [lsort -integer -index 1 $keyed]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set members [lrange $sorted $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set n [llength $members]
      insert_buffer -buffer_cell $master -load_pins [lmap member $members {dict get $sta_pin [lindex $member 0]}] \
        -location [list [ord::dbu_to_microns [expr {$sum_x / $n}]] [ord::dbu_to_microns [expr {$sum_y / $n}]]] \
        -buffer_name clock_split_$count -net_name clock_split_$count
      [[lindex [lindex $members 0] 0] getNet] setSigType CLOCK
      incr count
    }
    puts "Clock net [$net getName]: [llength $loads] loads split into $groups groups"
  }
  puts "Clock fanout splits: $count buffers"
}

# Report each tree's insertion delay and skew at each corner, and the gap between trees
proc report_clock_trees {stage} {
  set channel [open $::build_dir/reports/$stage.clock_trees.txt w]
  set latencies [::clock_arrival::latencies]
  foreach corner $::corners {
    set means {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      if {![dict exists $latencies $clock]} continue
      lassign [insertion_delay $clock $corner $latencies] mean low high
      lappend means $mean
      set line [format "%s %-5s %-9s insertion mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
        $stage $corner $clock $mean $low $high [expr {$high - $low}]]
      puts $line
      puts $channel $line
    }
    if {[llength $means] > 1} {
      set line [format "%s %-5s between trees: mean insertion delays %.3f ns apart" $stage $corner \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# Extract the routed database's parasitics and give them to every corner of the session.
# Stop on a wire that does not start at a pin (RCX-0114): the net is open, though the router's
# own check may pass it, as three nets after the partition's ECO did (run sqm_corr_route_3).
proc extract_corner_parasitics {stage} {
  define_process_corner -ext_model_index 0 X
  utl::teeStringBegin
  extract_parasitics -ext_model_file $::rcx_rules
  set messages [utl::teeStringEnd]
  set opens [regexp -all -inline -line {^\[WARNING RCX-0114\].*$} $messages]
  if {[llength $opens] > 0} {
    error "extraction: [llength $opens] wires do not start at a pin, such as [lindex $opens 0]"
  }
  write_spef $::build_dir/$stage.spef
  foreach corner $::corners {
    read_corner_spef $corner $::build_dir/$stage.spef
  }
}

# Read a nominal extraction at one corner with the corner's wire capacitance (wire_cap_scale),
# as sign-off does: a copy of the file whose capacitance unit carries the factor. The corner
# flag is left out in a session of one corner.
proc read_corner_spef {corner file} {
  set scaled [file rootname $file].$corner.spef
  set scale $::wire_cap_scale($corner)
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $file > $scaled
  if {[exec grep -m1 -c "^\\*C_UNIT $scale PF\$" $scaled] != 1} {
    error "read_corner_spef: $file has no capacitance unit of 1 PF to scale"
  }
  if {[info exists ::corners]} {
    read_spef -corner $corner $scaled
  } else {
    read_spef $scaled
  }
}

# Detailed routing on the layers of set_backend_routing_layers, with the router's own checks reported
proc route_details {report} {
  detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1
}

# Count the markers of a router's report
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
