# Top level clock trees

# Build and balance the trees with the slow corner alone. With the slow and fast corners in
# one session, a divided clock takes a mixed latency up to its divider: the tree stage read
# clk_meas at the clock unit's output 0.4 ns earlier than a session of the slow corner alone
# does, as sign-off times it, balanced the unit and the partitions' pins on that figure, and
# the partitions' clk_meas pins ended 0.48 to 0.64 ns after their clk_core pins once routed
# (run sqm_top_route_7). Setup and electrical repair in the tree and global route stages bind
# at the slow corner; hold is repaired in sessions of one corner each.
set clock_corners {slow}

# Keep every clock net from timing repair once the trees are built. Setup repair after the
# tree put sg13g2_buf_1 rebuffers on tree nets: two on a clk_core leaf at u_corr1's tap (runs
# sqm_top_route_7 and the next trial), and a chain of five on a clk_smp leaf, which took six
# clk_smp registers 0.6 ns past the rest (clk_smp skew 1.28 ns on the trial's global route).
set keep_clock_nets 1

# Route clock wires on Metal3 to Metal5, and estimate them on the horizontal and vertical
# layers that carry most
set clock_routing_layers Metal3-Metal5
set clock_wire_layers {Metal3 Metal4}

# Repair hold to this margin. The top repairs at the fast corner alone (its divided clocks
# would take the slow latency there too), and with 0.05 ns a scan input's path missed hold
# by 0.082 ns at the typical corner in the whole sign-off run of sqm_top_route_1
set hold_margin 0.12

# Hold passes, each in a session of its own. Repaired at the fast corner alone, AHB inputs
# into hclk registers missed hold by 0.15 ns at the typical corner and 0.06 at the slow one,
# and by 0.55 ns in shift mode, which no pass had timed (run sqm_top_route_3). Shift mode has
# no divided clock, so its corners are repaired together. A shift pass at 0.25 ns, for the AHB
# read data into hrdata that missed by 0.070 ns at the slow corner once routed (run
# sqm_top_route_5), found 2,789 endpoints under that margin and stopped at the buffer limit
# after 2,416 hold buffers (RSZ-0060, run sqm_top_route_6).
set hold_passes {
  {func fast}
  {func slow}
  {func typical}
  {shift {slow typical fast}}
}

# Room that electrical repair leaves for the routed wires, in percent. With 25, buffers that
# drive two partitions' inputs 2,000 um apart ended at 750 fF once routed (600 allowed, run
# sqm_top_route_3), since the estimate misses the coupling in the crowded strip.
set electrical_margin 50

# Trunk buffers, their spacing, and the rows under the clock pin that hold the clock unit
set trunk_buffer sg13g2_buf_16
set trunk_last_buffer sg13g2_buf_16
set trunk_step 1000.0
set trunk_rise 18.0
set unit_buffer sg13g2_buf_4

set unit_width 60.0

# Budget of a partition's own trees. The abstract of a placed partition has no tree, and
# its clk_core view then gives a latency of several periods, so the balance takes the
# smaller of the two.
set partition_tree_budget 2.4

# Window of the top's own registers about the partitions' flops, at the slow corner on the
# placement's wires: a clock gate whose registers reach past the target by more than the late
# window moves up its tap's tree, and a register earlier than the target by more than the
# early window is delayed
set late_window 0.45
set early_window 0.10

# Return an instance's pin of the given name, as a database object
proc instance_pin {inst name} {
  return [[[ord::get_db_block] findInst $inst] findITerm $name]
}

# Return the location of a block pin in microns, at the middle of its first shape
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Add a clock buffer at a location, fed by a net, and return its output net
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Move load pins from one net to another
proc move_loads {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Lay buffers along a straight run, one every trunk step and the last at its end, and
# return the net that leaves the last one
proc lay_run {prefix input x0 y0 x1 y1 {last_master ""} {count 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  }
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set master $::trunk_buffer
    if {$i == $count && $last_master ne ""} {
      set master $last_master
    }
    set net [add_clock_buffer ${prefix}_$i $master $x $y $net]
  }
  return $net
}

# Place the clock unit under the clock pin: its muxes, balance delay, the registers on the
# root clock and the gates in front of them, which would otherwise follow their data to the
# west edge
proc place_clock_unit {} {
  set block [ord::get_db_block]
  lassign [port_location clk_core] pin_x pin_y
  set names {}
  foreach iterm [[[instance_pin u_clock_reset.u_root_mux.u_mux X] getNet] getITerms] {
    set inst [$iterm getInst]
    lappend names [$inst getName]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] ne "D" || [$input getNet] eq "NULL"} continue
      foreach driver [[$input getNet] getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && ![[$gate getMaster] isSequential] && ![$gate isDoNotTouch]} {
          lappend names [$gate getName]
        }
      }
    }
  }
  # The tree register whose shift path enters the root registers goes with them: left where
  # placement put it, beside the root registers before they moved, its output reached the
  # first root register's scan input through 0.27 pF of buffered wire, and that shift path,
  # which the tree's insertion delay leaves about 1.3 ns, missed setup by 0.006 ns at the slow
  # corner in the functional mode (run signoff_15)
  foreach iterm [[[instance_pin u_clock_reset.u_root_mux.u_mux X] getNet] getITerms] {
    set input [[$iterm getInst] findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach driver [[$input getNet] getITerms] {
      set register [$driver getInst]
      if {[$driver isOutputSignal] && [[$register getMaster] isSequential] && [$register getName] ni $names} {
        lappend names [$register getName]
        puts "Clock unit: [$register getName], whose shift path enters the root registers, goes with them"
      }
    }
  }
  foreach name {u_root_mux u_core_mux u_smp_mux u_meas_mux u_bus_mux u_balance} {
    foreach inst [$block getInsts] {
      if {[string match "u_clock_reset.$name.*" [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  set row_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 3.78}]
  set x [expr {$pin_x - $::unit_width / 2}]
  set y $row_y
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.96}]
    if {$x > $pin_x + $::unit_width / 2} {
      set x [expr {$pin_x - $::unit_width / 2}]
      set y [expr {$y - 3.78}]
    }
  }

  # Keep the divided clocks' nets short: their other loads go behind a buffer
  foreach mux {u_smp_mux u_meas_mux} {
    set net [get_nets [[[instance_pin u_clock_reset.$mux.u_mux A0] getNet] getName]]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "u_clock_reset.$mux.u_mux/A0"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_1 -net $net -load_pins $loads \
        -location [list $pin_x [expr {$row_y - 4 * 3.78}]] -buffer_name ${mux}_fanout
    }
  }
  detailed_placement
  puts "Placed [llength [lsort -unique $names]] cells of the clock unit under the clock pin"
}

# Drive the registers on the root clock from two buffers, since the kit's fanout limit of 8
# holds on clocks too; the balance delay stays on the root net
proc buffer_root_clock {} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_root_mux.u_mux]
  set net [[$mux findITerm X] getNet]
  set location [$mux getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [expr {[ord::dbu_to_microns [lindex $location 1]] - 3.78}]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  set half [expr {([llength $registers] + 1) / 2}]
  foreach group [list [lrange $registers 0 $half-1] [lrange $registers $half end]] index {0 1} {
    set output [add_clock_buffer clock_root_$index $::unit_buffer [expr {$x + 6.0 * $index}] $y $net]
    move_loads $group $output
  }
}

# Return the nets that the tree builder takes: the roots of the top's own sinks and every
# gated clock behind them. The root clock is left out, so that the divider stays early.
proc tree_nets {roots} {
  set nets $roots
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Return the number of buffers on a run between two points east to west. The sides are
# counted from the clock pin, so that the two trunks, whose clock unit outputs lie a few
# microns apart, get the same buffers: counted from their own ends, the clk_core trunk's east
# side took three buffers and the clk_meas trunk's two (run sqm_top_route_7).
proc run_buffers {x0 x1} {
  set length [expr {abs($x1 - $x0)}]
  return [expr {max(1, int(ceil($length / $::trunk_step)))}]
}

# Run a trunk from a clock unit output to one clock pin of each partition, as a balanced tree:
# down to the strip's south edge, east and west to a tap between each pair of partitions,
# then to each pin. Every partition is reached through the same number of buffers.
proc build_partition_trunk {clock source pin offset} {
  set block [ord::get_db_block]
  set net [[instance_pin $source X] getNet]
  set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::hardened_blocks ? [$inst getName] : [continue]}}]]
  set pins {}
  foreach name $partitions {
    set iterm [instance_pin $name $pin]
    set box [$iterm getBBox]
    dict set pins $name [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [$box yMax]]]
  }
  lassign [[$block findInst $source] getLocation] unit_x unit_y
  set unit_x [expr {[ord::dbu_to_microns $unit_x] + $offset}]
  set unit_y [ord::dbu_to_microns $unit_y]
  set trunk_y [expr {[lindex [dict get $pins [lindex $partitions 0]] 2] + $::trunk_rise + $offset / 4}]

  # Root and the run down to the trunk
  set root [add_clock_buffer ${clock}_trunk_root $::trunk_buffer $unit_x [expr {$unit_y - 7.56}] $net]
  set stem [lay_run ${clock}_trunk_stem $root $unit_x [expr {$unit_y - 7.56}] $unit_x $trunk_y]

  # A side for each half of the row, a tap between its two partitions
  set half [expr {[llength $partitions] / 2}]
  foreach side {west east} members [list [lrange $partitions 0 $half-1] [lrange $partitions $half end]] {
    set xs [lmap name $members {lindex [dict get $pins $name] 1}]
    set tap_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set tap [lay_run ${clock}_trunk_$side $stem $unit_x $trunk_y $tap_x $trunk_y "" \
      [run_buffers [lindex [port_location clk_core] 0] $tap_x]]
    foreach name $members {
      lassign [dict get $pins $name] iterm pin_x pin_y
      set end [lay_run ${clock}_trunk_$name $tap $tap_x $trunk_y $pin_x $trunk_y $::trunk_last_buffer \
        [run_buffers $tap_x $pin_x]]
      move_loads [list $iterm] $end
    }
  }
  puts "Built the $clock trunk to [llength $partitions] partitions"
}

# Feed the top's own sinks of a clock unit output from a buffer of their own, and return the
# name of its output net, which the tree builder then takes as a root
proc split_register_root {clock source} {
  set net [[instance_pin $source X] getNet]
  set location [[[ord::get_db_block] findInst $source] getLocation]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_trunk_root [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set output [add_clock_buffer ${clock}_registers $::unit_buffer \
    [ord::dbu_to_microns [lindex $location 0]] [expr {[ord::dbu_to_microns [lindex $location 1]] - 3.78}] $net]
  move_loads $loads $output
  return [$output getName]
}

# Return {sum count} of a clock's latency at the slow corner over its sinks, each counted
# midway between early and late; skip names masters to leave out
proc clock_latency_sum {clock skip} {
  set latencies [::clock_arrival::latencies $skip]
  set sum 0.0
  set count 0
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow] * 1e9}]
        incr count
      }
    }
  }
  return [list $sum $count]
}

# Return a clock's latency in ns at a pin, at the slow corner, midway between early and late
proc pin_latency {clock pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found $clock slow] * 1e9}]
}

# Read a partition view's internal latency of a clock pin, midway between its shortest and
# longest rising clock tree path
proc partition_latency {pin corner} {
  set channel [open $::env(BUILD_ROOT)/[lindex $::hardened_blocks 0]/[lindex $::hardened_blocks 0]_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Return the mean arrival at the partitions' flops, the pin's arrival plus the view's latency
proc partition_target {} {
  set block [ord::get_db_block]
  set times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach {pin clock} {clk_core clk_core clk_meas clk_meas} {
      set internal [expr {min([partition_latency $pin slow], $::partition_tree_budget)}]
      lappend times [expr {[pin_latency $clock [$inst getName]/$pin] + $internal}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Return the mean latency of a clock's sinks in the top, SRAMs included, partitions left out
proc top_mean {clock} {
  lassign [clock_latency_sum $clock $::hardened_blocks] sum count
  return [expr {$sum / $count}]
}

# Return the mean latency of a clock at the given sinks
proc sinks_mean {clock sinks} {
  set latencies [::clock_arrival::latencies $::hardened_blocks]
  set sum 0.0
  set count 0
  foreach name $sinks {
    set pin [lindex [get_pins $name] 0]
    if {[dict exists $latencies $clock $pin slow]} {
      set sum [expr {$sum + [dict get $latencies $clock $pin slow] * 1e9}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Pad the root of a tree in front of a pin with buffers beside it, until the mean latency of
# the clock's sinks in the top, or of the sinks given, comes within half a buffer of the
# target. The first buffer measures the step, and the rest of the gap is filled at once.
proc pad_tree_root {clock pin target {sinks {}}} {
  lassign [split $pin /] name terminal
  set iterm [instance_pin $name $terminal]
  set location [[$iterm getInst] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  set mean_script [expr {[llength $sinks] > 0 ? [list sinks_mean $clock $sinks] : [list top_mean $clock]}]
  set gap [expr {$target - [{*}$mean_script]}]
  set count 0
  set step 0.0
  while {$gap > $step / 2 && $count < 60} {
    set batch [expr {$step > 0.0 ? max(1, int($gap / $step)) : 1}]
    for {set i 0} {$i < $batch} {incr i} {
      set net [$iterm getNet]
      set output [add_clock_buffer ${name}_pad_$count $::unit_buffer [expr {$x + 2.0 * ($count % 20)}] \
        [expr {$y - 3.78 * (2 + $count / 20)}] $net]
      move_loads [list $iterm] $output
      incr count
    }
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$target - [{*}$mean_script]}]
    set step [expr {($before - $gap) / $batch}]
    if {$step <= 0.0} break
  }

  # Take back the pads past the target, the last first. A tap fed straight from the clock
  # unit's output gained 0.08 ns from its first pad, which drives only the tap, and then took
  # a batch of 35 that left its sinks 1.525 ns past the target (trial of the root launchers'
  # tap on the placement of run signoff_24).
  set block [ord::get_db_block]
  while {$gap < -$step / 2 && $count > 0} {
    incr count -1
    set pad [$block findInst ${name}_pad_$count]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    move_loads [list $iterm] $input
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set gap [expr {$target - [{*}$mean_script]}]
  }
  puts [format "Padded %s at %s with %d buffers; its sinks' mean latency is %.3f ns short of %.3f ns" \
    $clock $pin $count $gap $target]
}

# Put a buffer in front of a pin, on the pin's own net, and return it
proc delay_pin {iterm name} {
  set location [[$iterm getInst] getLocation]
  set output [add_clock_buffer $name sg13g2_buf_1 [ord::dbu_to_microns [lindex $location 0]] \
    [expr {[ord::dbu_to_microns [lindex $location 1]] - 3.78}] [$iterm getNet]]
  move_loads [list $iterm] $output
}

# Delay the earlier outputs of the clock unit until the three roots leave it together
proc balance_unit_outputs {} {
  set count 0
  while {$count < 12} {
    set arrivals [dict create]
    foreach clock {clk_core clk_smp clk_meas} mux {u_core_mux u_smp_mux u_meas_mux} {
      dict set arrivals $mux [pin_latency $clock u_clock_reset.$mux.u_mux/X]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [lmap mux [dict keys $arrivals] {expr {$latest - [dict get $arrivals $mux] > 0.06 ? $mux : [continue]}}]
    if {[llength $early] == 0} break
    foreach mux $early {
      delay_pin [instance_pin u_clock_reset.$mux.u_mux A0] clock_balance_$count
      incr count
    }
    estimate_parasitics -placement
  }
  puts "Balanced the clock unit with $count buffers: its outputs leave at [dict values $arrivals] ns"
}

# Delay the earlier of each partition's two clock pins ahead of its last trunk buffer, until
# both pins are reached together; tag keeps a later round's buffer names apart
proc balance_partition_pins {{parasitics -placement} {tag ""}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    set name [$inst getName]
    for {set round 0} {$round < 6} {incr round} {
      set core [pin_latency clk_core $name/clk_core]
      set meas [pin_latency clk_meas $name/clk_meas]
      if {abs($core - $meas) <= 0.10} break
      set clock [expr {$core < $meas ? "clk_core" : "clk_meas"}]
      foreach iterm [[[$inst findITerm $clock] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set last [$iterm getInst]
        }
      }
      delay_pin [$last findITerm A] ${clock}_${name}_balance${tag}_$round
      incr count
      estimate_parasitics $parasitics
    }
    puts [format "%s: clk_core pin at %.3f ns, clk_meas pin at %.3f ns" $name $core $meas]
  }
  puts "Balanced the partitions' clock pins with $count buffers"
}

# Return the sinks of a clock net, found through the buffers and clock gates below it
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend sinks {*}[tree_sinks $gated]
      }
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Return the index of the tap nearest to a point east to west
proc nearest_tap {x tap_xs} {
  set nearest 0
  for {set index 1} {$index < [llength $tap_xs]} {incr index} {
    if {abs($x - [lindex $tap_xs $index]) < abs($x - [lindex $tap_xs $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}

# Hang a clock gate on the tap nearest to its registers, and give it a copy for each other
# tap region that holds some of them, with the same enables. The register file's gates drive
# registers all along the strip, and a gated tree that spans the strip reached them up to
# 7 ns late. Return the number of copies made.
proc split_clock_gate {gate taps tap_xs} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [nearest_tap [ord::dbu_to_microns $x] $tap_xs] $iterm
  }
  set copies 0
  dict for {index members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$index == [lindex [dict keys $groups] 0]} {
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region_$index]
      foreach pin {GATE SCE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_region_$index]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      move_loads $members $net
      incr copies
    }
    $target setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $target setPlacementStatus PLACED
    set clock_pin [$target findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[instance_pin [lindex $taps $index] X] getNet]
  }
  return $copies
}

# Return the names of the registers on the clock trees whose outputs reach a data or scan input
# of a register on the clk_core root. The root registers capture one tree insertion delay ahead
# of the trees, so these paths have about 1 ns for clock to output and wire. Hung on the tap
# nearest to them east to west, 1,000 um from the clock unit, which sits midway between two
# taps, the div_sync register and the register whose shift path enters the root registers were
# reached alone at the far end of a 0.43 pF branch of u_corr1's tap, behind slew buffers, at
# 5.245 and 5.333 ns against the partitions' flops at about 4.7 ns, and missed setup by 0.205
# and 0.049 ns at the slow corner once routed (run signoff_24).
proc root_launchers {} {
  set root_sinks [lmap sink [tree_sinks [[instance_pin u_clock_reset.u_root_mux.u_mux X] getNet]] {file dirname $sink}]
  set launchers {}
  foreach sink $root_sinks {
    foreach pin_name {D SCD} {
      set pin [get_pins -quiet $sink/$pin_name]
      if {[llength $pin] == 0} continue
      foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isSequential] || [$inst getName] in $root_sinks} continue
        lappend launchers [$inst getName]
      }
    }
  }
  set launchers [lsort -unique $launchers]
  puts "Registers that launch into the root registers: [join $launchers {, }]"
  return $launchers
}

# Hang the top's own sinks of a clock on taps beside each partition's end of the trunk, each
# sink on the tap nearest to it east to west, and return the taps' output nets. A tree from
# the centre reached the distribution banks at the ends of the strip 1.7 ns after those in
# the middle, and clk_meas sinks spread over 5 ns; from the taps each tree spans at most
# half a partition's width.
proc build_register_taps {clock source} {
  set block [ord::get_db_block]
  set net [[instance_pin $source X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_trunk_root [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set taps {}
  set tap_xs {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    set pin [$inst findITerm $clock]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set last [$iterm getInst]
      }
    }
    set feed [[$last findITerm A] getNet]
    lassign [$last getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [expr {[ord::dbu_to_microns $y] + 3 * 3.78}]
    set name ${clock}_tap_[$inst getName]
    add_clock_buffer $name $::trunk_buffer $x $y $feed
    lappend taps $name
    lappend tap_xs $x
  }
  # The registers that launch into the registers on the clk_core root take a tap of their own
  # beside the clock unit, fed from the unit's clk_core output and padded with the others
  set launchers {}
  if {$clock eq "clk_core"} {
    set launchers [root_launchers]
    if {[llength $launchers] > 0} {
      lassign [[$block findInst $source] getLocation] x y
      set x [expr {[ord::dbu_to_microns $x] + 12.0}]
      set y [expr {[ord::dbu_to_microns $y] - 7.56}]
      set name ${clock}_tap_root_launchers
      add_clock_buffer $name $::trunk_buffer $x $y $net
      lappend taps $name
    }
  }
  set gates 0
  set launched 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst getName] in $launchers} {
      move_loads [list $iterm] [[instance_pin ${clock}_tap_root_launchers X] getNet]
      incr launched
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr gates [split_clock_gate $inst $taps $tap_xs]
      continue
    }
    lassign [$inst getLocation] x y
    set tap [lindex $taps [nearest_tap [ord::dbu_to_microns $x] $tap_xs]]
    move_loads [list $iterm] [[instance_pin $tap X] getNet]
  }
  if {$launched != [llength $launchers]} {
    error "[llength $launchers] registers launch into the root registers, [expr {[llength $launchers] - $launched}] of them not on the $clock unit output"
  }
  set ::register_taps($clock) $taps
  puts "Hung [llength $loads] sinks of $clock on [llength $taps] taps, $launched of them on the root launchers' tap, with $gates clock gates added"
  return [lmap tap $taps {[[instance_pin $tap X] getNet] getName}]
}

# Take the partitions' clock pins off their nets, and return them
proc detach_partition_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach name {clk_core clk_meas} {
      set iterm [$inst findITerm $name]
      lappend pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $pins
}

# Scan enable distribution. Repair at placement buffered scan_en as a chain of about 30
# single-drive buffers along the strip (run sqm_top_route_1: 35 ns from the port to
# u_corr0/scan_en, shift setup -13.92 ns). Take those buffers out and give each partition's
# pin a buffer of its own beside it and each area of the top's scan registers one at its
# middle; repair then buffers the short nets below them and the root net.
set scan_enable_buffer sg13g2_buf_8
set scan_enable_area 600.0

proc scan_enable_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && [$inst getName] ne "" && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [scan_enable_loads [[$inst findITerm X] getNet]] more_loads more_buffers
      set loads [concat $loads $more_loads]
      set buffers [concat $buffers $more_buffers]
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc rebuild_scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  # The port's own input buffer stays
  set first [lindex [$port_net getITerms] 0]
  if {[llength [$port_net getITerms]] != 1} {
    error "scan_en: expected one input buffer on the port, found [llength [$port_net getITerms]] loads"
  }
  set root_net [[[$first getInst] findITerm X] getNet]
  lassign [scan_enable_loads $root_net] loads buffers
  puts "scan_en: [llength $buffers] repair buffers over [llength $loads] loads"
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }
  # Match the net's pins in the timer, then group the loads: each partition pin alone, the
  # rest by area
  set sta_pin [sta_pins_of $root_net]
  set groups [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set key [$inst getName]
      lassign [$iterm getAvgXY] ok x y
    } else {
      lassign [$inst getLocation] x y
      set step [ord::microns_to_dbu $::scan_enable_area]
      set key "area_[expr {$x / $step}]_[expr {$y / $step}]"
    }
    dict lappend groups $key [list $iterm $x $y]
  }
  set count 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach member $members {
      lassign $member iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [dict get $sta_pin $iterm]
    }
    set n [llength $members]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $n}]] [ord::dbu_to_microns [expr {$sum_y / $n}]]]
    insert_buffer -buffer_cell $::scan_enable_buffer -load_pins $pins -location $location \
      -buffer_name scan_enable_$count -net_name scan_enable_$count
    incr count
  }
  puts "scan_en: $count area and partition buffers"
}

# Scan clock distribution. scan_clk is no clock in the flow's functional mode, so repair took
# it for data: a single-drive pin buffer drove 256 fF, and in shift mode the bus root got a
# 1.6 ns edge straight from it while the other roots came through a buffer 1,000 um away, so
# the hclk registers captured 1.1 ns after the family's mean and AHB inputs missed hold by
# 0.55 ns (run sqm_top_route_3). One buffer under the pin drives the five muxes' scan inputs.
set scan_clock_buffer sg13g2_buf_8

proc rebuild_scan_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_clk] getNet]
  lassign [scan_enable_loads $port_net] loads buffers
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    if {![string match u_clock_reset.u_*_mux.u_mux $name] || [[$iterm getMTerm] getName] ne "A1"} {
      error "scan_clk: unexpected load $name/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lassign [port_location scan_clk] x y
  set row_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 3.78}]
  set output [add_clock_buffer scan_clock_root $::scan_clock_buffer $x $row_y $port_net]
  foreach iterm $loads {
    $iterm connect $output
  }
  puts "scan_clk: [llength $buffers] repair buffers replaced by one buffer for [llength $loads] muxes"
}

# Place each register that feeds a register on the root clock within reach of the clock unit.
# The div_sync register on the clk_core tree feeds the divider's root register, which captures
# one tree insertion delay early, so that path has about 1 ns for its wire while the port path
# has 2.5: placed by wire length 2,000 um from the unit, it missed setup by 0.08 ns once routed
# (run sqm_top_route_3).
set root_feed_reach 1000.0

proc driving_instance {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set inst [$other getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [driving_instance [$inst findITerm A]]
    }
    return $inst
  }
  return NULL
}

proc place_root_feeds {} {
  set block [ord::get_db_block]
  lassign [port_location clk_core] pin_x pin_y
  set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 3.78}]
  set root_net [[instance_pin u_clock_reset.u_root_mux.u_mux X] getNet]
  set moved 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set data [[$iterm getInst] findITerm D]
    if {$data eq "NULL"} continue
    set feed [driving_instance $data]
    if {$feed eq "NULL" || ![[$feed getMaster] isSequential]} continue
    set clock_pin [$feed findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $root_net} continue
    lassign [$feed getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set rise [expr {abs($root_y - $y)}]
    if {abs($x - $pin_x) + $rise <= $::root_feed_reach} continue
    set side [expr {$x < $pin_x ? -1.0 : 1.0}]
    set new_x [expr {$pin_x + $side * max(0.0, $::root_feed_reach - $rise)}]
    $feed setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $y]
    puts [format "Root feed %s moved from %.0f to %.0f um" [$feed getName] $x $new_x]
    incr moved
  }
  puts "Moved $moved registers that feed the root clock's registers"
}

# Delay the family muxes' scan inputs by the time that clk_core takes through the root mux and
# the divider's balance before it reaches them, so that in shift mode the trees keep the
# functional mode's balance with hclk's. Driven alike, the family's trees came 0.6 ns ahead of
# hclk's at the slow corner, which left the hclk registers 1.1 ns after the mean of shift mode.
proc delay_family_scan_clock {} {
  set bus [pin_latency hclk u_clock_reset.u_bus_mux.u_mux/X]
  set needed {}
  set pins {}
  foreach clock {clk_core clk_smp clk_meas} mux {u_core_mux u_smp_mux u_meas_mux} {
    lappend needed [expr {[pin_latency $clock u_clock_reset.$mux.u_mux/X] - $bus}]
    lappend pins [instance_pin u_clock_reset.$mux.u_mux A1]
  }
  set needed [expr {[tcl::mathop::+ {*}$needed] / [llength $needed]}]
  set location [[[lindex $pins 0] getInst] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  set reference u_clock_reset.u_bus_mux.u_mux/A1
  set delay [expr {[scan_clock_arrival u_clock_reset.u_core_mux.u_mux/A1] - [scan_clock_arrival $reference]}]
  set count 0
  set step 0.0
  while {$needed - $delay > $step / 2 && $count < 20} {
    set output [add_clock_buffer family_scan_delay_$count $::unit_buffer [expr {$x + 2.0 * $count}] \
      [expr {$y - 7.56}] [[lindex $pins 0] getNet]]
    move_loads $pins $output
    incr count
    estimate_parasitics -placement
    set before $delay
    set delay [expr {[scan_clock_arrival u_clock_reset.u_core_mux.u_mux/A1] - [scan_clock_arrival $reference]}]
    set step [expr {$delay - $before}]
  }
  puts [format "Delayed the family's scan clock by %.3f ns with %d buffers, for %.3f ns" $delay $count $needed]
}

# Delay the root mux's scan input, so that in shift mode the registers on clk_core's root are
# clocked with the family's trees. Fed straight from scan_clk, they led the trees by their
# insertion delay: 3.22 ns at the slow corner against the 1.2 ns that port registers may stand
# from the mean (run sqm_top_route_3). In functional mode the mux selects clk_core, and the
# root stays early.
set scan_root_delay_cell sg13g2_dlygate4sd3_1

proc scan_clock_arrival {pin} {
  set ends [find_timing_paths -unconstrained -path_delay max -from [get_ports scan_clk] -to [get_pins $pin]]
  return [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
}

proc delay_root_scan_clock {target} {
  set block [ord::get_db_block]
  set root_sinks {}
  foreach name {clock_root_0 clock_root_1} {
    lappend root_sinks {*}[tree_sinks [[instance_pin $name X] getNet]]
  }
  set root_mux u_clock_reset.u_root_mux.u_mux
  set root_mux_delay [expr {[pin_latency clk_core $root_mux/X] - [pin_latency clk_core $root_mux/A0]}]
  set needed [expr {$target - [sinks_mean clk_core $root_sinks] - $root_mux_delay}]
  set iterm [instance_pin $root_mux A1]
  set location [[$iterm getInst] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  set start [scan_clock_arrival $root_mux/A1]
  set delay 0.0
  set count 0
  set step 0.0
  while {$needed - $delay > $step / 2 && $count < 12} {
    set net [$iterm getNet]
    set output [add_clock_buffer scan_root_delay_$count $::scan_root_delay_cell [expr {$x - 3.0 * $count}] \
      [expr {$y - 3.78}] $net]
    move_loads [list $iterm] $output
    incr count
    estimate_parasitics -placement
    set before $delay
    set delay [expr {[scan_clock_arrival $root_mux/A1] - $start}]
    set step [expr {$delay - $before}]
  }
  puts [format "Delayed the root's scan clock by %.3f ns with %d cells, for %.3f ns" $delay $count $needed]
}


# Build the trees: the clock unit under the pin, trunks to the partitions with a tap beside
# each for the top's own sinks, the tree builder below the taps, then pad each tap until its
# sinks meet the partitions' flops. The partitions' pins are off the nets until the trunks
# reach them, and the trunks are not given to the tree builder, which would buffer them again.
proc build_clock_trees {} {
  rebuild_scan_enable_tree
  rebuild_scan_clock
  place_clock_unit
  place_root_feeds
  buffer_root_clock
  detach_partition_clocks
  set roots {}
  foreach clock {clk_smp hclk} mux {u_smp_mux u_bus_mux} {
    lappend roots [split_register_root $clock u_clock_reset.$mux.u_mux]
  }
  build_partition_trunk clk_core u_clock_reset.u_core_mux.u_mux clk_core -12.0
  build_partition_trunk clk_meas u_clock_reset.u_meas_mux.u_mux clk_meas 24.0
  foreach clock {clk_core clk_meas} mux {u_core_mux u_meas_mux} {
    lappend roots {*}[build_register_taps $clock u_clock_reset.$mux.u_mux]
  }
  detailed_placement

  # Hold the roots in place: the tree builder would otherwise move them to the middle of
  # their sinks, or clone them, and leave the way there unbuffered
  set block [ord::get_db_block]
  set held [concat clk_smp_registers hclk_registers $::register_taps(clk_core) $::register_taps(clk_meas)]
  foreach name $held {
    [$block findInst $name] setPlacementStatus FIRM
  }

  # Give each leaf eight sinks at most, since the kit's fanout limit of 8 holds on clocks too.
  # No non-default rule: routing takes it off anyway, and with it timing repair after the tree
  # stopped on ODB-0445 (undo of a dbTechNonDefaultRule) once the root net was kept.
  clock_tree_synthesis -clk_nets [join [tree_nets $roots] " "] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -macro_clustering_size 8 \
    -macro_clustering_max_diameter 60 -distance_between_buffers 250 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -balance_levels -apply_ndr none
  foreach name $held {
    [$block findInst $name] setPlacementStatus PLACED
  }
  split_clock_fanout 8
  detailed_placement

  # Measure with propagated clocks
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_unit_outputs
  balance_partition_pins
  delay_family_scan_clock

  # Meet the partitions' flops with the top's own sinks of each clock of the family
  set target [partition_target]
  puts [format "Partition flops are reached at %.3f ns on average" $target]
  pad_tree_root clk_smp clk_smp_registers/A $target

  # Pad hclk to the family as well. In shift mode every root carries scan_clk, and an hclk
  # tree 3.6 ns shorter than the family's failed hold to its neighbours by 2.85 ns and output
  # hold at hrdata by 2.94 ns (run sqm_top_signoff_full_1). In func mode hclk is asynchronous
  # to the family, and its port budgets follow its tree.
  pad_tree_root hclk hclk_registers/A $target
  foreach clock {clk_core clk_meas} {
    foreach tap $::register_taps($clock) {
      pad_tree_root $clock $tap/A $target [tree_sinks [[instance_pin $tap X] getNet]]
    }
  }

  # Bring the top's own clk_core and clk_meas registers into the window about the partitions'
  # flops: padded to their mean alone, the clk_meas registers under the taps spread from 4.28
  # to 5.79 ns after the tree stage (release build, slow corner, placement wires), and the skew
  # within clk_meas over both levels came to 1.357 ns once routed (run signoff_9); with the
  # moves below they spread from 4.50 to 5.29 ns on the same placement. Late gated branches
  # move up their tap's tree, never above the tap, then early registers are delayed. Only the
  # registers below the taps are moved: those on the root clock stand apart by design.
  set tap_cells [dict create]
  foreach clock {clk_core clk_meas} {
    foreach tap $::register_taps($clock) {
      foreach sink [tree_sinks [[instance_pin $tap X] getNet]] {
        dict set tap_cells [file dirname $sink] 1
      }
    }
  }
  set other_cells {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $tap_cells [[sta::sta_to_db_inst $cell] getName]]} {
      lappend other_cells [get_full_name $cell]
    }
  }
  advance_late_clock_gates {clk_core clk_meas} $target $::late_window 4 {clk_*_tap_* *_pad_* *trunk* clock_root_*}
  trim_early_clock_sinks {clk_core clk_meas} 0.5 $::early_window sg13g2_buf_4 4 $target $other_cells
  detailed_placement
  estimate_parasitics -placement
  delay_root_scan_clock $target

  # Delay the top's own scan inputs. In func mode they may change at clk_core's mean arrival,
  # and their first flops can sit on late gated clk_meas branches: scan_in[17] missed hold
  # by 0.072 ns at the fast corner once routed, after +0.057 ns on the global route's wires
  # (run sqm_top_route_4). Setup has over 4 ns to spare on these paths in either mode.
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set index [expr {$::scan_chain_first + $chain}]
    set net [[[ord::get_db_block] findBTerm "$::scan_in_port\[$index\]"] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    if {[llength $loads] == 0} {
      error "$::scan_in_port\[$index\] reaches no load"
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -buffer_name delay_scan_in_$index \
      -net_name delay_scan_in_$index
    puts "Scan input $index: delay cell in front of [llength $loads] loads"
  }

  # Delay the AHB read data into hrdata. In shift mode the clk_meas registers of read_data and
  # the hclk registers of hrdata both take scan_clk, and the padded hclk tree ends up to 1 ns
  # after the read_data leaves: three bits missed hold by 0.070 ns at the slow corner once
  # routed, after the shift pass had left them at its 0.12 ns margin on the global route's
  # wires (run sqm_top_route_5). In func mode the path is a crossing bounded at 10 ns and
  # keeps over 5 ns of it with the delay.
  set delayed 0
  foreach pin [get_pins {hrdata[*]_reg/D}] {
    set name delay_hrdata_$delayed
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -buffer_name $name -net_name $name
    incr delayed
  }
  if {$delayed != 32} {
    error "expected 32 hrdata registers, found $delayed"
  }
  puts "Delay cells in front of $delayed hrdata registers"
  detailed_placement
  estimate_parasitics -placement

  # Keep the root clock and the partition trunks as built. Timing repair after the tree put a
  # sg13g2_buf_1 between the root mux and the registers on the root clock, and three buffers,
  # one of them a sg13g2_buf_1, into the clk_core trunk (run sqm_top_route_5).
  set kept [get_nets -of_objects [get_pins u_clock_reset.u_root_mux.u_mux/X]]
  set_dont_touch [concat $kept [get_nets *_trunk_*_out]]
  puts "Kept the root clock net and [llength [get_nets *_trunk_*_out]] trunk nets"

  foreach name [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] in $::hardened_blocks ? [$inst getName] : [continue]}}]] {
    puts [format "%s: clk_core pin at %.3f ns, clk_meas pin at %.3f ns" $name \
      [pin_latency clk_core $name/clk_core] [pin_latency clk_meas $name/clk_meas]]
  }
}
