# Top level timing repair after routing

# Passes, each in a session of its own on the extraction of the database that the pass before
# it wrote:
# - pins: the partitions' clock pins balanced on the extracted wires, at the slow corner;
# - registers: the top's own registers of the clock family brought into the window of the
#   partitions' flops on the extracted wires, setup sized where it misses, and hold repaired in
#   the functional mode, at the slow corner (one scan path from the root's lockup latch missed
#   hold there by 0.034 ns in run signoff_12); twice, since a group is delayed by its mean and
#   its earliest members can stay early: a history SRAM's clock pin sat in a group of 23
#   registers whose mean was 0.2 ns later, and ended at 4.407 ns against a latest sink of
#   5.117 ns (skew within clk_meas 0.710 ns, run signoff_16). The second pass groups what is
#   still early on the first one's extracted wires;
# - hold in shift mode, which divides no clock, at every corner, a corner to a pass: the ports
#   are timed against the mean over both levels too (apply_port_offsets), whose offset from
#   the top's own mean is the corner's, about 0.29 ns at the slow corner and 0.13 ns at the
#   fast one in shift mode (signoff_16). Shift hold at the slow corner was left 0.020 ns short
#   on a front-end input by the functional pass alone (signoff_7 on sqm_top_route_7);
# - hold in the functional mode at the fast corner alone, since with the slow corner in the
#   same session the divided clk_meas takes the slow corner's latency up to its divider at the
#   fast one too, twice: the new hold buffers and the nets routed again are timed without
#   extracted wires in the pass that puts them in, and after one pass a history SRAM's data
#   input missed by 0.006 ns once extracted (run signoff_14), so the second pass repairs what
#   the first left on its extraction. The functional passes come last, since delay that the
#   shift pass adds helps their hold and their setup has room.
# These replace the setup's eco_corners.
set eco_passes {
  {func slow pins}
  {func slow registers}
  {func slow registers}
  {shift slow}
  {shift typical}
  {shift fast}
  {func fast}
  {func fast}
}

# Hold margin on the extracted wires, which carry the fast corner's capacitance as at sign-off
set eco_hold_margin 0.03

# One pass: the step that the pass names, then hold where routing left it short, and the
# changed nets routed again; a pass that finds nothing to do leaves the database as it is.
# Routing took one functional hold endpoint from +0.057 ns on the global route's wires to
# -0.072 ns at sign-off (scan_in[17], run sqm_top_route_4). On that layout one round put three
# hold buffers, read +0.054 ns and routed clean in about 12 minutes. Setup is loaded at the slow
# corner only, where it guards the register step; the final stage reports it again.
proc eco_repair {stage} {
  # The pass's delay buffers carry its stage in their names
  set ::eco_stage [string map {5_3_eco_ routed_} $stage]
  # Ports against the reference over both levels too, where the pass times more than the pins
  if {$::eco_step ne "pins"} {
    apply_port_offsets
  }
  set early {}
  set late {}
  switch $::eco_step {
    pins {
      set early [early_partition_pins]
    }
    registers {
      set late [early_top_registers]
    }
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst hold slack %.3f ns at %s" $hold $::corners]
  set setup 0.0
  if {$::eco_step eq "registers"} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    puts [format "ECO: worst setup slack %.3f ns at %s" $setup $::corners]
  }
  if {$::eco_step eq "pins"} {
    # Pins alone: the next pass repairs hold on this pass's extracted wires
    set hold 0.0
  }
  if {$hold >= 0.0 && $setup >= 0.0 && [dict size $early] == 0 && [dict size $late] == 0} {
    puts "ECO: nothing to repair"
    return
  }
  begin_eco
  if {$setup < 0.0} {
    # Setup by sizing alone, as in the partition's ECO: the top's global route left
    # u_align.phase 0.040 ns short in signoff_14, and no later stage repairs setup
    repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning
    puts [format "ECO: worst setup slack after sizing %.3f ns, on the wires as extracted" \
      [expr {[sta::worst_slack_cmd max] * 1e9}]]
  }
  if {[dict size $early] > 0} {
    delay_partition_pins $early
  }
  if {[dict size $late] > 0} {
    delay_top_registers $late
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "ECO: worst hold slack %.3f ns after the register delays" $hold]
  }
  if {$hold < 0.0} {
    set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 1
    puts [format "ECO: worst hold slack after repair %.3f ns, on the wires as extracted" \
      [expr {[sta::worst_slack_cmd min] * 1e9}]]
    trim_port_hold_delays $before
  }
  end_eco $stage
}

# Bring the partitions' clock pins within the window of the latest one on the extracted wires.
# Balanced on the global route's wires, the pins came out 0.43 ns apart once extracted
# (u_corr2: clk_core 3.089 ns, clk_meas 2.666 ns, run signoff_11), since the global route's
# estimate missed the trunks by 0.05 to 0.48 ns. A counted number of sg13g2_buf_1 in front of
# each early pin's last trunk buffer, at a step of 0.13 ns, left them 0.21 ns apart on that
# layout and 0.24 ns apart in run signoff_13: there the buffer took over the end of the trunk's
# long wire, and with a slow edge and a sg13g2_buf_16 to drive, its step came to 0.05 to
# 0.31 ns. The buffers now go between the last trunk buffer and the pin, where both nets are
# short and the pin's load sets the step, so that the session measures each one.
set routed_pin_window 0.06
set routed_pin_cells {sg13g2_buf_8 sg13g2_buf_16}
set routed_pin_chain 6

# Return {pin gap} of each partition clock pin earlier than the window
proc early_partition_pins {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach clock {clk_core clk_meas} {
      dict set arrivals [$inst getName]/$clock [pin_latency $clock [$inst getName]/$clock]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {pin time} $arrivals {
    puts [format "ECO: %s at %.3f ns on the extracted wires, %.3f ns before the latest" $pin $time [expr {$target - $time}]]
  }
  set early [dict create]
  dict for {pin time} $arrivals {
    if {$target - $time > $::routed_pin_window} {
      dict set early $pin [expr {$target - $time}]
    }
  }
  return $early
}

# Delay each early pin with buffers between its last trunk buffer and the pin, one at a time,
# each measured at the pin, until the pin is within the window of the target. A buffer that
# takes the pin past the target by more than the window becomes the faster cell that leaves
# it nearest. New nets have no extracted parasitics in this session; both are a few microns
# long, and the next pass times them on the extracted wires.
proc delay_partition_pins {early} {
  set block [ord::get_db_block]
  unset_dont_touch [get_nets -quiet {*_trunk_*_out *_balance_*_out*}]
  set total 0
  dict for {pin gap} $early {
    lassign [split $pin /] name clock
    set start [pin_latency $clock $pin]
    set target [expr {$start + $gap}]
    set now $start
    set count 0
    while {$target - $now > $::routed_pin_window && $count < $::routed_pin_chain} {
      set net [[[$block findInst $name] findITerm $clock] getNet]
      set last ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set last [$iterm getInst]
        }
      }
      if {$last eq ""} {
        error "delay_partition_pins: no driver on $pin"
      }
      lassign [$last getLocation] x y
      set buffer ${clock}_${name}_balance_extracted_$count
      insert_buffer -buffer_cell [lindex $::routed_pin_cells 0] -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}]] \
        -buffer_name $buffer -net_name ${buffer}_out
      set now [pin_latency $clock $pin]
      set cell [lindex $::routed_pin_cells 0]
      if {$now - $target > $::routed_pin_window} {
        foreach other [lrange $::routed_pin_cells 1 end] {
          replace_cell [get_cells $buffer] $other
          set trial [pin_latency $clock $pin]
          if {abs($trial - $target) < abs($now - $target)} {
            set now $trial
            set cell $other
          } else {
            replace_cell [get_cells $buffer] $cell
          }
        }
      }
      incr count
      puts [format "ECO: %s buffer %d, %s: %.3f ns" $pin $count $cell $now]
    }
    incr total $count
    puts [format "ECO: %s from %.3f to %.3f ns with %d buffers, target %.3f" $pin $start $now $count $target]
  }
  set_dont_touch [get_nets -quiet {*_trunk_*_out *_balance_*_out*}]
  puts "ECO: $total delay buffers in front of the partitions' clock pins"
}

# Bring the top's own registers of the clock family into the window of the latest sinks on the
# extracted wires. Placed against the partitions' flops after the tree stage, on the
# placement's wires, they came out up to 0.89 ns before the partitions' latest flop once
# routed: clk_core's from 4.100 ns (the divider's port sampler) and clk_meas's from 4.096 ns (a
# scan lockup latch), against 4.992 ns at the partitions, and hclk spread 0.611 ns on its own
# (run signoff_13, slow corner). A register of clk_core, clk_meas or clk_smp earlier than the
# reference by more than the window is delayed to the aim before it. The reference is the
# latest sink of the clock over both levels: the partitions' latest flop of clk_core or
# clk_meas, whichever is later, or the top's own latest register of the clock where that is
# later (the result port's clk_meas registers came 0.23 ns after the partitions' flops, and
# clk_meas spread 0.642 ns with the partitions as the reference, run signoff_14). hclk, which
# reaches no partition, keeps its own latest register. The partitions' flops are their pins'
# arrivals plus the longest tree of the partition's timing model.
set routed_register_window 0.40
set routed_register_aim 0.25
# Setup slack kept on every path that a delayed register launches, at the slow corner
set routed_register_setup_margin 0.10
# Delay of a group below this is not worth a buffer
set routed_register_least 0.05
# Least step of a delay buffer, at the slow corner: a sg13g2_buf_1 with one register or buffer
# to drive came to 0.08 to 0.13 ns in a trial on the layout of signoff_13
set routed_register_least_step 0.08
# Most step of a delay buffer once extracted, at the slow corner. The step measured in the pass
# has no wires on the new nets: five sg13g2_buf_1 measured at 0.092 ns each took the divider's
# registers 0.59 ns later once extracted, against a room of 0.446 ns to the latest sink, and
# put u_engine.u_datapath.quotients_done_reg at 5.117 ns, 0.17 ns after every other sink of
# clk_meas (run signoff_16). The chain of a group never holds more buffers than its room
# takes at this step.
set routed_register_most_step 0.13
# Delay buffers of one group at most
set routed_register_chain 8
# A group stops this far before the latest flop of its reference
set routed_register_ceiling 0.02
# Buffers and gates that a group never goes above: the taps, their pads, the trunks and the
# roots of the top's own trees
set routed_register_stops {clk_*_tap_u_corr* *_pad_* *trunk* clock_root_* clk_smp_registers hclk_registers *_balance_*}

# Return {shortest longest} of a partition view's clock tree behind a pin, at a corner
proc partition_tree_bounds {pin corner} {
  set channel [open $::env(BUILD_ROOT)/[lindex $::hardened_blocks 0]/[lindex $::hardened_blocks 0]_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition_tree_bounds: no pin $pin in the partition's view at $corner"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
      error "partition_tree_bounds: no $kind for pin $pin at $corner"
    }
    lappend values $value
  }
  return $values
}

# Return the latest arrival of the partitions' flops at the slow corner, over both clocks
proc partition_latest_flop {} {
  set block [ord::get_db_block]
  set latest ""
  early_partition_pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach clock {clk_core clk_meas} {
      set time [expr {[pin_latency $clock [$inst getName]/$clock] + [lindex [partition_tree_bounds $clock slow] 1]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  if {$latest eq ""} {
    error "partition_latest_flop: no partition instance"
  }
  return $latest
}

# Return the setup slack in ns of the paths that a register launches, or a large value where
# it launches none
proc launch_slack {inst} {
  set least 1e3
  foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Return the names of the registers below the top's register taps and the roots of clk_smp
# and hclk, as the timer writes them (the database escapes brackets): the registers on the
# dividers' root clock stand apart by design
proc movable_top_sinks {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_(core|meas)_tap_u_corr[0-9]+$} $name] && $name ni {clk_smp_registers hclk_registers}} continue
    foreach sink [tree_sinks [[$inst findITerm X] getNet]] {
      dict set names [string map {\\ {}} $sink] 1
    }
  }
  return $names
}

# Return the highest buffer or clock gate above a register whose registers below are all
# early, as {name input pin}, or an empty list; dummy loads of the tree builder (clkload) count
# as no register
set early_node_cache [dict create]
proc highest_early_node {pin early} {
  set net [get_nets -of_objects $pin]
  set found {}
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input A
      set output X
    } elseif {[string match $::clock_gate_pattern $master]} {
      set input CLK
      set output GCLK
    } else {
      break
    }
    set stop 0
    foreach pattern $::routed_register_stops {
      if {[string match $pattern $name]} {
        set stop 1
      }
    }
    if {$stop} break
    if {![dict exists $::early_node_cache $name]} {
      set all 1
      foreach sink [tree_sinks [[$inst findITerm $output] getNet]] {
        if {[string match clkload* $sink]} continue
        if {![dict exists $early [string map {\\ {}} $sink]]} {
          set all 0
          break
        }
      }
      dict set ::early_node_cache $name $all
    }
    if {![dict get $::early_node_cache $name]} break
    set pin_in ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate lib_pin_name] eq $input} {
        set pin_in $candidate
      }
    }
    if {$pin_in eq ""} break
    set found [list $name $pin_in]
    set net [get_nets -quiet -of_objects $pin_in]
    if {$net eq ""} break
  }
  return $found
}

# Return {net {clock gap pins}} of the top's registers to delay, grouped by the clock net that
# reaches them; gap is the delay that brings the group's mean to the aim, cut to the setup that
# the group's registers launch with
proc early_top_registers {} {
  set movable [movable_top_sinks]
  set latencies [::clock_arrival::latencies $::hardened_blocks]
  set family_latest [partition_latest_flop]
  set hclk_latest 0.0
  if {[dict exists $latencies hclk]} {
    dict for {pin corners} [dict get $latencies hclk] {
      set hclk_latest [expr {max($hclk_latest, [dict get $corners slow] * 1e9)}]
    }
  }
  puts [format "ECO: partitions' latest flop at %.3f ns, hclk's latest register at %.3f ns" $family_latest $hclk_latest]
  set early [dict create]
  foreach clock {clk_core clk_meas clk_smp hclk} {
    if {![dict exists $latencies $clock]} continue
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $movable [get_full_name $pin]]} {
        lappend times [expr {[dict get $corners slow] * 1e9}]
      }
    }
    # The reference: the latest sink of the clock over both levels, the partitions' latest
    # flop or the top's own latest register, whichever is later (hclk: its own latest)
    set latest [expr {$clock eq "hclk" ? $hclk_latest : $family_latest}]
    if {[llength $times] > 0} {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
      puts [format "ECO: %d registers of %s in the top's trees, from %.3f to %.3f ns, reference %.3f ns" \
        [llength $times] $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $latest]
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name $pin]
      if {![dict exists $movable $name]} continue
      set time [expr {[dict get $corners slow] * 1e9}]
      if {$time >= $latest - $::routed_register_window} continue
      dict set early $name [list $pin $time [expr {$latest - $::routed_register_aim - $time}] $clock \
        [expr {$latest - $::routed_register_ceiling - $time}]]
    }
  }

  # Group each early register under the highest buffer or gate of its tree whose registers
  # are all early, or else with the early registers of its own net
  set groups [dict create]
  dict for {name entry} $early {
    lassign [highest_early_node [lindex $entry 0] $early] node input
    if {$node ne ""} {
      dict lappend groups [list node $node] $name
      set ::early_node_input($node) $input
    } else {
      dict lappend groups [list net [get_full_name [get_nets -of_objects [lindex $entry 0]]]] $name
    }
  }
  set groups [split_net_groups $groups $early]
  set late [dict create]
  set cut 0
  set nodes 0
  dict for {key names} $groups {
    set gaps [lmap name $names {lindex [dict get $early $name] 2}]
    set gap [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    set room 1e3
    foreach name $names {
      lassign [dict get $early $name] pin time - - ceiling
      set room [expr {min($room, $ceiling, [launch_slack [get_full_name [$pin instance]]] - $::routed_register_setup_margin)}]
    }
    if {$room < $gap} {
      incr cut
      set gap $room
    }
    if {$gap < $::routed_register_least} continue
    set pins [lmap name $names {lindex [dict get $early $name] 0}]
    if {[lindex $key 0] eq "node"} {
      incr nodes
    }
    dict set late $key [list [lindex [dict get $early [lindex $names 0]] 3] $gap $pins $room]
  }
  puts [format "ECO: %d groups of the top's early registers, %d of them behind a buffer or gate of their own, %d held back by setup or the latest flop" [dict size $late] $nodes $cut]
  return $late
}

# Registers of one net that share a delay buffer lie within this span of each other, in um, the
# tree builder's own cluster diameter: one sg13g2_buf_2 in front of three registers of a leaf
# net 390 um apart gave them a 211 ps edge at the typical corner, over the 150 ps limit of
# clock sinks, and failed the top's sign-off (run signoff_16)
set routed_register_span 60.0

# Split the groups of registers on one net into clusters within the span, each with a key of
# its own {net NAME INDEX}
proc split_net_groups {groups early} {
  set split [dict create]
  dict for {key names} $groups {
    if {[lindex $key 0] ne "net"} {
      dict set split $key $names
      continue
    }
    set left {}
    foreach name $names {
      lappend left [list $name {*}[pin_location [lindex [dict get $early $name] 0]]]
    }
    set index 0
    while {[llength $left] > 0} {
      lassign [lindex $left 0] - x0 y0
      set members {}
      set rest {}
      foreach entry $left {
        lassign $entry name x y
        if {abs($x - $x0) + abs($y - $y0) <= $::routed_register_span} {
          lappend members $name
        } else {
          lappend rest $entry
        }
      }
      dict set split [list net [lindex $key 1] $index] $members
      set left $rest
      incr index
    }
  }
  return $split
}

# Delay each group: one buffer in front of its registers measures the step, and as many more
# as the rest of the gap holds follow it. The buffer grows with the group, as the tree's leaf
# buffers do. New nets have no extracted parasitics in this session; the buffers sit beside
# their registers, and the next pass times them on the extracted wires.
proc delay_top_registers {late} {
  set total 0
  set index 0
  dict for {key entry} $late {
    lassign $key kind where
    lassign $entry clock gap pins room
    set count [llength $pins]
    if {$kind eq "node"} {
      # In front of the buffer or gate above the group, beside it
      set node $where
      set loads [list $::early_node_input($node)]
      set db_inst [[ord::get_db_block] findInst $node]
      lassign [$db_inst getLocation] x y
      set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}]]
      set cell sg13g2_buf_1
    } else {
      # In front of the group's registers on their net, at their middle
      set loads $pins
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
      }
      set location [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
      set cell [expr {$count <= 2 ? "sg13g2_buf_1" : ($count <= 4 ? "sg13g2_buf_2" : "sg13g2_buf_4")}]
    }
    set before [mean_arrival $pins $clock]
    set name clock_delay_${::eco_stage}_[incr index]
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name ${name}_0 -net_name ${name}_0_out
    # The step as measured, at least that of a buffer with no wire: the nets that the insertion
    # changed have no extracted parasitics in this session
    set step [expr {max([mean_arrival $pins $clock] - $before, $::routed_register_least_step)}]
    set more [expr {min($::routed_register_chain - 1, max(0, int(round(($gap - $step) / $step))))}]
    # No more buffers than the room takes at the most step, the first one aside
    set most [expr {max(0, int(floor($room / max($step, $::routed_register_most_step))) - 1)}]
    if {$more > $most} {
      puts [format "ECO: %s %s: %d buffers in place of %d, room %.3f ns" $kind $where [expr {$most + 1}] \
        [expr {$more + 1}] $room]
      set more $most
    }
    for {set link 1} {$link <= $more} {incr link} {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name ${name}_$link \
        -net_name ${name}_${link}_out
    }
    if {$kept} {
      $net setDoNotTouch 1
      for {set link 0} {$link <= $more} {incr link} {
        set_dont_touch [get_nets ${name}_${link}_out]
      }
    }
    incr total [expr {$more + 1}]
    puts [format "ECO: %s %s, %d %s registers from %.3f ns: %d %s for %.3f ns, step %.3f" $kind $where $count $clock \
      $before [expr {$more + 1}] $cell $gap $step]
  }
  puts "ECO: $total delay buffers in front of the top's registers"
}

# Return the mean arrival in ns of a clock at a list of register clock pins, at the slow corner
# and each pin's active edge, midway between early and late as the group was chosen
proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock slow]} {
      set value [dict get $found $clock slow]
    } else {
      # A pin that the group's clock does not reach counts with the clock that reaches it
      set value [dict get [lindex [dict values $found] 0] slow]
    }
    set sum [expr {$sum + $value * 1e9}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Port budgets against the mean over both levels. Sign-off times this level with the
# partitions as macros, so its port budgets count from the mean of the top's own registers,
# among them the registers on the dividers' clock root at 0.5 ns; flat timing counts from the
# mean over the partitions' flops and the top's registers together. On the layout of signoff_16
# the two differed by +0.135 ns for clk_core (4.450 against 4.585 ns) and by -0.289 ns for
# scan_clk in shift mode (4.755 against 4.466 ns), and flat timing missed setup on div_sync by
# 0.132 ns and shift hold on the front-end inputs by up to 0.252 ns, while the top alone met
# both. The repair passes after routing therefore time each port against both references:
# every set_input_delay and set_output_delay of the mode's constraints is recorded as it is
# read, and once the parasitics are in, each is set again with the side that the other
# reference makes tighter moved by the difference, at the worst of the pass's corners. The
# partitions' flops are their clock pins' arrivals plus the mean latency behind each pin from
# the partition's own session (flow/stages/abstract.tcl, sqm_corr_CORNER.sinks). Sign-off and
# the flow's other stages read the constraints as they stand.
namespace eval port_budget {
  variable records {}
}
foreach command {set_input_delay set_output_delay} {
  if {[info commands ::port_budget::$command] eq ""} {
    rename ::$command ::port_budget::$command
    proc ::$command {args} [string map [list COMMAND $command] {
      lappend ::port_budget::records [list COMMAND $args]
      uplevel 1 [list ::port_budget::COMMAND {*}$args]
    }]
  }
}

# Return {count mean} of the register clock pins behind a partition's clock pin at a corner
proc partition_sinks {pin corner} {
  set file $::env(BUILD_ROOT)/[lindex $::hardened_blocks 0]/[lindex $::hardened_blocks 0]_$corner.sinks
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 3} {
      error "partition_sinks: unparsed line in $file: $line"
    }
    lassign $line name count mean
    if {$name eq $pin} {
      return [list $count $mean]
    }
  }
  error "partition_sinks: no pin $pin in $file"
}

# Return {clock {corner delta}}: the mean over both levels less the top's own, in ns, for each
# propagated clock at each loaded corner. A partition's clock pin counts under the clock that
# reaches it upright, with the sinks behind it; in shift mode scan_clk reaches both.
proc flat_port_offsets {} {
  set block [ord::get_db_block]
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::hardened_blocks ? [$inst getName] : [continue]}}]
  set offsets [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] == 0} continue
    set own [dict size $pins]
    dict for {corner mean} $means {
      set sum [expr {$mean * 1e9 * $own}]
      set count $own
      foreach partition $partitions {
        foreach pin {clk_core clk_meas} {
          set vertex [lindex [[lindex [get_pins $partition/$pin] 0] vertices] 0]
          set found [::clock_arrival::at_vertex $vertex rise 1]
          if {![dict exists $found $name $corner]} continue
          lassign [partition_sinks $pin $corner] sinks tree
          set sum [expr {$sum + $sinks * ([dict get $found $name $corner] * 1e9 + $tree)}]
          incr count $sinks
        }
      }
      set delta [expr {$sum / $count - $mean * 1e9}]
      dict set offsets $name $corner $delta
      puts [format "ECO: %s at %s, mean of the top's %d registers %.3f ns, over both levels (%d) %.3f ns, offset %+.3f ns" \
        $name $corner $own [expr {$mean * 1e9}] $count [expr {$sum / $count}] $delta]
    }
  }
  return $offsets
}

# Set each recorded port delay again with its side moved where the reference over both levels
# makes it tighter: an input's latest arrival later and its earliest earlier, an output's
# required times likewise
proc apply_port_offsets {} {
  set offsets [flat_port_offsets]
  set moved 0
  foreach record $::port_budget::records {
    lassign $record command arguments
    set flags [lrange $arguments 0 end-2]
    set value [lindex $arguments end-1]
    set objects [lindex $arguments end]
    set clock ""
    set sides {}
    set kept {}
    for {set index 0} {$index < [llength $flags]} {incr index} {
      set flag [lindex $flags $index]
      switch -- $flag {
        -clock {
          set clock [lindex $flags [incr index]]
          lappend kept -clock $clock
        }
        -reference_pin {
          lappend kept -reference_pin [lindex $flags [incr index]]
        }
        -max - -min {
          lappend sides [string range $flag 1 end]
        }
        default {
          lappend kept $flag
        }
      }
    }
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    if {$clock eq "" || ![dict exists $offsets $clock]} continue
    set deltas [dict values [dict get $offsets $clock]]
    set high [tcl::mathfunc::max {*}$deltas]
    set low [tcl::mathfunc::min {*}$deltas]
    foreach side $sides {
      switch $command/$side {
        set_input_delay/max { set shift [expr {max(0.0, $high)}] }
        set_input_delay/min { set shift [expr {min(0.0, $low)}] }
        set_output_delay/max { set shift [expr {max(0.0, -$low)}] }
        set_output_delay/min { set shift [expr {-max(0.0, $high)}] }
      }
      if {abs($shift) < 0.001} continue
      ::port_budget::$command {*}$kept -$side [expr {$value + $shift}] $objects
      incr moved
    }
  }
  puts "ECO: $moved port delays set again against the mean over both levels"
}

# Hold delays on input ports' paths at the least delay that meets the margin. Repair takes the
# longest delay cell, and a pass at the fast corner alone does not see the slow corner's setup:
# one sg13g2_dlygate4sd3_1 for a hold miss of 0.036 ns on div_sync at the fast corner gave it
# 0.358 ns of hold there and cost 0.946 ns of setup at the slow corner, where flat timing then
# missed by 0.132 ns (run signoff_16). Each new delay cell on a path from an input port becomes
# the smallest delay cell with which every hold path through it keeps the margin.
set port_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Whether an input port drives a cell's input through buffers, inverters and delay cells alone.
# A timed search from every input through the cell took over three minutes a cell at the slow
# corner on the layout of signoff_16; the walk is structural, and a delay cell behind logic is
# left as repair put it.
proc behind_input_port {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc trim_port_hold_delays {before} {
  set block [ord::get_db_block]
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set trimmed 0
  set checked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name]} continue
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $::port_hold_cells $master]
    if {$rank <= 0} continue
    # Repair names its cells holdNUMBER
    if {[string first {[} $name] >= 0} continue
    if {![behind_input_port $inst]} continue
    set pin [get_pins -quiet $name/A]
    if {[llength $pin] == 0} continue
    incr checked
    set cell [get_cells -of_objects $pin]
    foreach smaller [lrange $::port_hold_cells 0 [expr {$rank - 1}]] {
      replace_cell $cell $smaller
      set slack 1e3
      foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 10 -endpoint_path_count 1] {
        set slack [expr {min($slack, [$path slack] * 1e9)}]
      }
      if {$slack >= $::eco_hold_margin} {
        puts [format "ECO: %s from %s to %s on an input port's path, hold %.3f ns" $name $master $smaller $slack]
        incr trimmed
        break
      }
      replace_cell $cell $master
    }
  }
  puts "ECO: $trimmed of $checked new delay cells on input ports' paths made smaller"
}
