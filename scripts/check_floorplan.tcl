# Floorplan and scan target check

source flow/lib/common.tcl
read_views
read_db $build_dir/3_place.odb
read_constraints $sdc_files(func)
set block [ord::get_db_block]
set failures {}

# Take an expected value from the command line in place of the flow's setting
if {[info exists ::env(CHECK_SET)]} {
  foreach {name value} $::env(CHECK_SET) {
    puts "Expecting $name = $value from the command line"
    set $name $value
  }
}

set dbu_per_micron [$block getDbUnitsPerMicron]
proc microns {dbu} {
  return [expr {$dbu / double($::dbu_per_micron)}]
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "pass: $message"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Read the outline and sort instances into macros and cells
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

# Check utilization of the core as placed
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[info exists target_utilization]} {
  if {abs($utilization - $target_utilization) > 0.02} {
    fail [format "utilization %.1f%%, target %.1f%% within 2 points" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  } else {
    pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
  }
}

# Check the outline's shape, long edge east to west
if {[info exists aspect_ratio]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
    fail [format "outline %.2f:1, target %.2f:1" $ratio $aspect_ratio]
  } else {
    pass [format "outline %.1f by %.1f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
  }
}

# Check that no cell lies in a macro's keep-out, wider on the side that faces its pins
foreach macro $macros {
  if {![string match RM_* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set pin_halo [ord::microns_to_dbu $macro_pin_halo]
  set pins_up [expr {[$macro getOrient] in {MX R180}}]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - ($pins_up ? $halo : $pin_halo)}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + ($pins_up ? $pin_halo : $halo)}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells in the keep-out of [$macro getName]"
  } else {
    pass "keep-out of [$macro getName] is clear"
  }
}

# Find the edge that each port lies on
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}

# Check that every signal port is on its edge, and the clocks near the centre of theirs
set port_sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [port_side $bterm]
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
  }
  dict incr port_sides $side
}
pass "port edges: $port_sides"
foreach name $clock_ports {
  set box [[$block findBTerm $name] getBBox]
  set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2}]])}]
  if {$offset > $clock_pin_reach} {
    fail [format "clock port %s is %.0f um from the centre of its edge" $name $offset]
  } else {
    pass [format "clock port %s is %.0f um from the centre" $name $offset]
  }
}

# Check each macro's edge and orientation
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![dict exists $macro_rules $master]} {
    fail "no placement rule for macro $master"
    continue
  }
  set placements [dict get $macro_rules $master]
  set box [$macro getBBox]
  set edge none
  if {[$box yMin] == [$core yMin]} {set edge south}
  if {[$box yMax] == [$core yMax]} {set edge north}
  if {[list $edge [$macro getOrient]] ni $placements} {
    fail "[$macro getName] is on the $edge edge in [$macro getOrient], expected one of: $placements"
  } else {
    pass "[$macro getName] on the $edge edge in [$macro getOrient]"
  }
}

# Check the channels between blocks in a row
set row_blocks [lsort -integer -index 1 [lmap macro $macros {
  if {[[$macro getMaster] getName] ni $hardened_blocks} continue
  list $macro [[$macro getBBox] xMin]
}]]
for {set i 1} {$i < [llength $row_blocks]} {incr i} {
  set west [[lindex $row_blocks $i-1 0] getBBox]
  set east [[lindex $row_blocks $i 0] getBBox]
  set channel [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$channel > $max_channel || [$west yMin] != [$east yMin]} {
    fail [format "channel of %.1f um between blocks %d and %d, at most %.0f in one row" $channel [expr {$i - 1}] $i $max_channel]
  } else {
    pass [format "channel of %.1f um between blocks %d and %d" $channel [expr {$i - 1}] $i]
  }
}

# Check the routing layers set for the flow, and the layers of pins and supply pins
if {$max_routing_layer ne $expected_routing_layer} {
  fail "signals route up to $max_routing_layer, expected $expected_routing_layer"
} else {
  pass "signals route up to $max_routing_layer"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $expected_supply_pin_layer} {
          fail "supply pin [$bterm getName] on [$layer getName], expected $expected_supply_pin_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $max_routing_layer"
      }
    }
  }
}
pass "pin layers checked"

# Follow a net to the register pins that it feeds, through buffers that placement added
proc sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master] && ![$inst isDoNotTouch]} {
      set found [concat $found [sinks [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Tell whether a net reaches another, through buffers that placement added
proc drives {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [drives [[$inst findITerm X] getNet] $target]} {
      return 1
    }
  }
  return 0
}

# Trace every chain from its scan input, through lockup latches, to its scan output
set domain_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -edge_triggered -cells] {
    dict set domain_of [sta::sta_to_db_inst $cell] [get_name $clock]
  }
}
set scan_registers 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set index [expr {$scan_chain_first + $chain}]
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  set length 0
  set previous NULL
  set through_lockup 0
  set problem ""
  while {1} {
    set next {}
    foreach iterm [sinks $net] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
        lappend next $iterm
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      set problem "branches into [llength $next] scan pins"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      set through_lockup 1
    } else {
      if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $inst] && !$through_lockup} {
        set problem "crosses from [dict get $domain_of $previous] to [dict get $domain_of $inst] at [$inst getName] without a lockup latch"
        break
      }
      set previous $inst
      set through_lockup 0
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem eq "" && ($previous eq "NULL" || ![drives [[$previous findITerm Q] getNet] $out_net])} {
    set problem "does not end on $scan_out_port\[$index\]"
  }
  if {$problem eq "" && [string match *first_stage* [$previous getName]]} {
    set problem "ends on the synchronizer stage [$previous getName]"
  }
  if {$problem ne ""} {
    fail "chain $index $problem"
  } else {
    pass "chain $index: $length registers"
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_registers} {
  fail "$chained of $scan_registers scan registers are on chains"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * $chained / $scan_chain_count + 1} {
  fail "chain lengths $lengths are unbalanced"
} else {
  pass "all $scan_registers scan registers on $scan_chain_count chains"
}

if {[llength $failures] > 0} {
  error "[llength $failures] floorplan and scan checks failed for $design_name"
}
puts "Floorplan and scan checks passed for $design_name"
