# Layout figures of one level

set database $::env(MEASURE_DATABASE)
set out $::env(MEASURE_OUT)
set named_ports $::env(MEASURE_PORTS)
if {![file exists $database]} {
  puts "FAIL: missing input: $database"
  exit 1
}
puts "measure_layout: reading $database"
read_db $database
set block [ord::get_db_block]
set channel [open $out w]

# Write one figure and show it
proc figure {key args} {
  set value [join $args " "]
  puts $::channel "$key\t$value"
  puts "measure_layout: $key = $value"
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Give the centre of a box in microns
proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Outline and core
set die [$block getDieArea]
set core [$block getCoreArea]
figure outline_um [microns [$die dx]] [microns [$die dy]]
figure outline_mm2 [format %.2f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] / 1e6}]]
figure core_um [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]

# Find the edge that a pin shape touches
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}

# Sort the signal pins by edge, with their layer and centre along the edge
set signal_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "FAIL: port [$bterm getName] has [llength $bpins] pins, not one pin of one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box]
  lassign [centre $box] x y
  set along [expr {$edge in {north south} ? $x : $y}]
  dict lappend signal_pins $edge [list [$bterm getName] [[$box getTechLayer] getName] $along]
  if {[$bterm getName] in $named_ports} {
    figure port.[$bterm getName] $edge [[$box getTechLayer] getName] $x $y
  }
}
if {[dict exists $signal_pins inside]} {
  puts "FAIL: [llength [dict get $signal_pins inside]] signal pins lie off the edges"
  exit 1
}
foreach edge {west east north south} {
  set pins [expr {[dict exists $signal_pins $edge] ? [dict get $signal_pins $edge] : {}}]
  figure pins.$edge.count [llength $pins]
  if {[llength $pins] == 0} continue
  set positions [lsort -real [lmap pin $pins {lindex $pin 2}]]
  figure pins.$edge.layers {*}[lsort -unique [lmap pin $pins {lindex $pin 1}]]
  figure pins.$edge.range_um [lindex $positions 0] [lindex $positions end]
  figure pins.$edge.ports {*}[lsort -unique [lmap pin $pins {regsub {\[\d+\]$} [lindex $pin 0] ""}]]
}

# Supply pins: shapes of each net, their layer, width, direction, extent and centre lines
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] == 0} {
    puts "FAIL: supply port $net has no pin shape"
    exit 1
  }
  set layers [lsort -unique [lmap box $shapes {[$box getTechLayer] getName}]]
  set horizontal [lsort -unique [lmap box $shapes {expr {[$box getDX] > [$box getDY]}}]]
  if {[llength $horizontal] != 1} {
    puts "FAIL: supply pins of $net run both ways"
    exit 1
  }
  set widths [lsort -unique [lmap box $shapes {microns [expr {$horizontal ? [$box getDY] : [$box getDX]}]}]]
  set starts [lsort -unique [lmap box $shapes {microns [expr {$horizontal ? [$box xMin] : [$box yMin]}]}]]
  set ends [lsort -unique [lmap box $shapes {microns [expr {$horizontal ? [$box xMax] : [$box yMax]}]}]]
  set lines [lsort -real [lmap box $shapes {lindex [centre $box] [expr {$horizontal ? 1 : 0}]}]]
  set pitches [lsort -unique [lmap a [lrange $lines 0 end-1] b [lrange $lines 1 end] {format %.2f [expr {$b - $a}]}]]
  figure supply.$net.shapes [llength $shapes]
  figure supply.$net.layers {*}$layers
  figure supply.$net.direction [expr {$horizontal ? "east-west" : "north-south"}]
  figure supply.$net.width_um {*}$widths
  figure supply.$net.extent_um [lindex $starts 0] [lindex $ends end]
  figure supply.$net.lines_um [lindex $lines 0] [lindex $lines end]
  figure supply.$net.pitch_um {*}$pitches
  figure supply.$net.ohms_per_square {*}[lsort -unique [lmap box $shapes {[$box getTechLayer] getResistance}]]
}

# Sort instances into SRAMs, hardened blocks and cells; fill cells apart
set srams {}
set partitions {}
set cell_boxes {}
set fill_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    if {[string match RM_* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    lappend fill_boxes $corners
  } else {
    lappend cell_boxes $corners
  }
}
figure cells [llength $cell_boxes]
figure fill_cells [llength $fill_boxes]

# Count the macros of each master
set masters [dict create]
foreach inst [concat $srams $partitions] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  figure macros.$name $count
}

# Place of each hardened block, and the channels between them from west to east
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
foreach inst $partitions {
  set box [$inst getBBox]
  figure block.[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box getDX]] [microns [$box getDY]]
}
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set left [$west_box xMax]
  set right [$east_box xMin]
  set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
  set top [expr {min([$west_box yMax], [$east_box yMax])}]
  set inside 0
  foreach corners [concat $cell_boxes $fill_boxes] {
    lassign $corners x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      incr inside
    }
  }
  lappend channels [microns [expr {$right - $left}]]
  figure channel.[$west getName].[$east getName] [microns [expr {$right - $left}]] $inside
}
if {[llength $channels] > 0} {
  figure channels_um {*}$channels
}

# Find the side of an SRAM that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set sum [expr {$sum + [lindex [centre [$iterm getBBox]] 1]}]
    incr count
  }
  set middle [lindex [centre $box] 1]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

# Gap between each SRAM and the nearest cell beside each of its sides, fill cells apart
proc side_gaps {box boxes} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set gaps [dict create]
  foreach corners $boxes {
    lassign $corners x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left} {
      if {$y0 >= $top} {
        set side north
        set gap [expr {$y0 - $top}]
      } elseif {$y1 <= $bottom} {
        set side south
        set gap [expr {$bottom - $y1}]
      } else {
        return -code error "a cell overlaps the SRAM at $corners"
      }
    } elseif {$y0 < $top && $y1 > $bottom} {
      if {$x0 >= $right} {
        set side east
        set gap [expr {$x0 - $right}]
      } else {
        set side west
        set gap [expr {$left - $x1}]
      }
    } else {
      continue
    }
    if {![dict exists $gaps $side] || $gap < [dict get $gaps $side]} {
      dict set gaps $side $gap
    }
  }
  return $gaps
}

set pin_side_gaps {}
set other_gaps {}
foreach inst $srams {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set gaps [side_gaps $box $cell_boxes]
  set fill_gaps [side_gaps $box $fill_boxes]
  set text {}
  foreach edge {north south east west} {
    set gap [expr {[dict exists $gaps $edge] ? [microns [dict get $gaps $edge]] : "none"}]
    set fill [expr {[dict exists $fill_gaps $edge] ? [microns [dict get $fill_gaps $edge]] : "none"}]
    lappend text $edge $gap $fill
    if {$gap eq "none"} continue
    if {$edge eq $side} {
      lappend pin_side_gaps $gap
    } else {
      lappend other_gaps $gap
    }
  }
  figure sram.[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    pins $side gaps {*}$text
}
if {[llength $srams] > 0} {
  figure sram_gap_pin_side_um [expr {[llength $pin_side_gaps] ? [tcl::mathfunc::min {*}$pin_side_gaps] : "none"}]
  figure sram_gap_other_sides_um [expr {[llength $other_gaps] ? [tcl::mathfunc::min {*}$other_gaps] : "none"}]
}

# Gap between the SRAMs on either side of the north pins' middle, where there are SRAMs on
# both sides
if {[llength $srams] > 0 && [dict exists $signal_pins north]} {
  set positions [lsort -real [lmap pin [dict get $signal_pins north] {lindex $pin 2}]]
  set middle [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
  set west_end ""
  set east_start ""
  foreach inst $srams {
    set box [$inst getBBox]
    if {[lindex [centre $box] 0] < $middle} {
      set x [microns [$box xMax]]
      if {$west_end eq "" || $x > $west_end} {
        set west_end $x
      }
    } else {
      set x [microns [$box xMin]]
      if {$east_start eq "" || $x < $east_start} {
        set east_start $x
      }
    }
  }
  if {$west_end ne "" && $east_start ne ""} {
    figure north_pin_gap_um $west_end $east_start [format %.2f [expr {$east_start - $west_end}]]
  }
}

# Tell what drives each input pin group of the SRAMs: a tie cell's value, or logic
set drivers [dict create]
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set group [regsub {\[\d+\]$} [$mterm getName] ""]
    set net [$iterm getNet]
    set value open
    if {$net ne "NULL"} {
      set value port
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getMaster]
          set value [switch -glob [$driver getName] {
            sg13g2_tielo {expr 0}
            sg13g2_tiehi {expr 1}
            default {expr {"logic"}}
          }]
        }
      }
    }
    dict lappend drivers $group $value
  }
}
dict for {group values} $drivers {
  figure sram_pin.$group {*}[lsort -unique $values]
}

close $channel
puts "measure_layout: done"
