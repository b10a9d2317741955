# ECO procedures: the record of a repair, the incremental routing of its changed nets and
# the connectivity check of the final database. Only the ECO and final stages read this file,
# so that a change here rebuilds no earlier stage.

# Record each instance's master, location and nets, ahead of an ECO
proc record_instances {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $record
}

# Return the signal nets on which an ECO added, removed, resized or moved a cell, or swapped
# the nets on its pins. A pin swap keeps the cell's master and location, and a swapped net left
# with its old wire lost its driver: net21555, one of three open nets after the partition's ECO
# (run sqm_corr_route_3).
proc changed_nets {record} {
  set block [ord::get_db_block]
  set names [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {[dict exists $record $name] && [dict get $record $name] eq [list {*}$now $nets]} continue
    # An instance that kept its cell and place changed the nets on the pins whose net differs,
    # pin by pin, so that a pin swap changes both of its nets: a delay buffer on one clock pin
    # of a partition would otherwise route every net of the partition's 140 pins again
    if {[dict exists $record $name] && [lrange [dict get $record $name] 0 1] eq $now} {
      set before [lindex [dict get $record $name] 2]
      for {set index 0} {$index < max([llength $before], [llength $nets])} {incr index} {
        if {[lindex $before $index] ne [lindex $nets $index]} {
          foreach net [list [lindex $before $index] [lindex $nets $index]] {
            if {$net ne ""} {
              dict set names $net 1
            }
          }
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set names [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name entry} $record {
    if {![dict exists $present $name]} {
      foreach net [lindex $entry 2] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Open an ECO on the routed database: fillers out, global routing incremental. The nets of
# the block's signal ports are kept as routed, so that repair pads behind the ports' own
# buffers: a hold round on the routed top that buffered two scan input nets left them
# unconnected in detailed routing (DRT-0206, run sqm_top_route_4).
proc begin_eco {} {
  set ::eco_record [record_instances]
  set ::eco_wires [record_wires]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  remove_fillers
  global_route -start_incremental
}

# Lock every cell that an ECO record holds unchanged, so that legalization moves only new and
# resized cells; returns the locked cells
proc lock_unchanged_cells {record} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $record $name]} continue
    if {[lrange [dict get $record $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of the nets whose cells changed since a record, so that they are routed again
proc unroute_changed_nets {record} {
  set nets [changed_nets $record]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $nets]
}

# Close an ECO: legalize the new and resized cells with every other cell locked, a site
# apart from their neighbours, give the changed nets new global routes and their diodes, and
# route in detail only those nets, with every other wire held as it is (route_eco_nets).
# Abutting an unchanged cell, a new cell can take its pins' last access points (DRT-1231 on
# six pins of the partition's first ECO). The incremental global route is allowed congestion:
# on the routed partition at 61% it reported congestion for 25 changed nets (GRT-0116). A
# detailed route of the whole block after the ECO moved every wire and did not converge
# (46,600 violations after three iterations, run sqm_corr_route_4), and one that converged
# left three nets open (run sqm_corr_route_3), hence the held route.
proc end_eco {stage} {
  set report $::build_dir/reports/$stage.drc.rpt
  set locked [lock_unchanged_cells $::eco_record]
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  puts "ECO: [unroute_changed_nets $::eco_record] changed nets get new global routes"
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/reports/$stage.congestion.rpt
  repair_antennas_on_kept_nets $::diode_cell -iterations 5 -ratio_margin 30
  set_placement_padding -global -left 0 -right 0
  unlock_cells $locked
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
  set nets [unroute_eco_nets $::eco_record $::eco_wires]
  puts "ECO: routing [llength $nets] nets in detail, every other wire held"
  route_eco_nets $nets $report $stage "after the route"
}

# Check a routed ECO: no open net among the nets routed, and the antennas that the route
# left, counted for the pass that follows. Antennas left after the route are repaired by a
# later pass in a session of its own (repair_routed_antennas): a second held route in one
# session stopped the router (DRT-0053, a test of this ECO on sqm_corr_route_4).
proc finish_eco_route {nets stage label} {
  check_open_nets $nets
  set antennas [check_antennas -report_file $::build_dir/reports/$stage.antennas.txt]
  puts "ECO: $antennas antenna violations $label"
  set channel [open $::build_dir/reports/$stage.antenna_count w]
  puts $channel $antennas
  close $channel
}


# Repair the antennas that a routed database still breaks, inside an incremental global route
# as well: repaired outside it, the detailed route stopped on congested guides (DRT-0352, run
# sqm_corr_route_3's ECO). The diodes' nets are routed with every other wire held.
proc repair_routed_antennas {stage} {
  set report $::build_dir/reports/$stage.drc.rpt
  remove_fillers
  set record [record_instances]
  set wires [record_wires]
  set locked [lock_unchanged_cells $record]
  set_placement_padding -global -left 1 -right 1
  global_route -start_incremental
  repair_antennas_on_kept_nets $::diode_cell -ratio_margin 10
  puts "ECO: [unroute_changed_nets $record] nets with new diodes get new global routes"
  global_route -end_incremental -allow_congestion
  set_placement_padding -global -left 0 -right 0
  unlock_cells $locked
  filler_placement $::filler_cells
  global_connect
  set nets [unroute_eco_nets $record $wires]
  route_eco_nets $nets $report $stage "after the antenna pass"
  set ::eco_record $record
}

# Return the signal nets that an ECO changed, pin swaps included (changed_nets)
proc eco_changed_nets {record} {
  return [changed_nets $record]
}

# Return the length and checksum of a wire's encoding
proc wire_signature {wire} {
  set words {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return [list $length [zlib crc32 $words]]
}

# Record each signal net's wire, ahead of an ECO
proc record_wires {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set record [$net getName] [wire_signature $wire]
    }
  }
  return $record
}

# Return the signal nets whose wire differs from a record. The incremental global route
# gives the nets that it routes again for congestion wires of its own, made from its global
# routes (two unchanged nets of the partition's ECO), which detailed routing must replace.
proc rewired_nets {record} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : [wire_signature $wire]}]
    set before [expr {[dict exists $record [$net getName]] ? [dict get $record [$net getName]] : ""}]
    if {$now ne $before} {
      lappend nets $net
    }
  }
  return $nets
}

# Drop the wires of an ECO's changed nets, pin swaps included, and of the nets whose wire
# changed since a wire record; returns the nets
proc unroute_eco_nets {record {wires {}}} {
  set names [dict create]
  set nets {}
  set rewired {}
  if {[dict size $wires] > 0} {
    set rewired [rewired_nets $wires]
  }
  foreach net [concat [eco_changed_nets $record] $rewired] {
    if {[dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# Return a net's guides as {net layer via_layer box congested jumper to_term}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc create_guides {guides} {
  foreach entry $guides {
    lassign $entry net layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Route the given nets in detail and leave every other net's wire exactly as it is. The
# router takes every regular net again from its guide, and a whole-block route after the
# partition's ECO moved all wires (5,802 violations in its first round), so every other
# signal net is held as a special net for the route. The router ignores a special net's
# regular wire, so each held wire is given to it as special wires of the same shapes, and it
# drops that regular wire when it writes back, so the wire is kept in the net's global wire
# and copied back after. A special net must have no guide (DRT-0218), so the guides are
# stored and put back. The stored access points are dropped before the route, because the
# router stops (DRT-0300) when it writes back those of pins it did not access this time; it
# writes those of the routed pins again. Returns the router's violation count.
proc route_nets_held {nets report args} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Hold every other signal net
  set held {}
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    lappend guides {*}[net_guides $net]
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[$net getGlobalWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        error "route_nets_held: [$net getName] has a global or special wire already"
      }
      [odb::dbWire_create $net 1] append $wire
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        }
      }
    }
    $net setSpecial
    lappend held $net
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "ECO route: [llength $nets] nets to route, [llength $held] nets held"

  set start [clock milliseconds]
  file delete $report
  set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1 {*}$args} message]

  # Release the held nets and their guides
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
  create_guides $guides
  if {$failed} {
    error "route_nets_held: $message"
  }
  set violations [count_violations $report]
  puts [format "ECO route: %d nets in %.1f s, %d router violations" [llength $nets] \
    [expr {([clock milliseconds] - $start) / 1000.0}] $violations]
  return $violations
}

# Return the router's markers in a report as {names x1 y1 x2 y2}, names as {kind name}, in
# database units
proc violation_markers {report} {
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set names {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names [lmap {match kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {list $kind $name}]
    } elseif {[regexp {bbox = \(([0-9.-]+), ([0-9.-]+)\) - \(([0-9.-]+), ([0-9.-]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $names {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
      set names {}
    }
  }
  return $markers
}

# Find a net that a router's report names, escaped or not
proc report_net {name report} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "report_net: $report names net $name, which is not in the block"
  }
  return $net
}

# Held nets on an instance's pins within this reach of a marker that names the instance, in um
set eco_pin_reach 2.0

# Return the held nets that a router's report names beside the routed ones, and the held nets
# on the pins of an instance that a marker names, near that marker. A released net into a row
# of SRAM pins shorted the macro's edge in each of eight trials while the net of the pin beside
# it stayed held, and the route after them left a spacing violation between the two (net11225
# and net426 at the state SRAM's pins, run signoff_15): a marker that names an instance frees
# the pins around it.
proc blocking_nets {report routed} {
  set block [ord::get_db_block]
  set reach [expr {round($::eco_pin_reach * [$block getDbUnitsPerMicron])}]
  set names [dict create]
  foreach net $routed {
    dict set names [$net getName] 1
  }
  set found {}
  set alone {}
  foreach marker [violation_markers $report] {
    lassign $marker sources x1 y1 x2 y2
    set held 0
    foreach source $sources {
      lassign $source kind name
      if {$kind eq "net"} {
        set net [report_net $name $report]
        if {[dict exists $names [$net getName]] || [$net isSpecial]} continue
        dict set names [$net getName] 1
        lappend found $net
        set held 1
        continue
      }
      set held 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $names [$net getName]]} continue
        foreach rectangle [iterm_rectangles $iterm] {
          lassign $rectangle layer px1 py1 px2 py2
          if {$px1 > $x2 + $reach || $px2 < $x1 - $reach || $py1 > $y2 + $reach || $py2 < $y1 - $reach} continue
          dict set names [$net getName] 1
          lappend found $net
          break
        }
      }
    }
    if {!$held} {
      lappend alone [list $x1 $y1 $x2 $y2]
    }
  }

  # A marker that names routed nets alone frees the held nets on the pins of the cells beside
  # it: a routed net's own spacing violation stood through four trials and every iteration of
  # the route after them with no held net named (the partition's ECO on the layout of
  # signoff_15)
  if {[llength $alone] > 0} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set near 0
      foreach area $alone {
        lassign $area x1 y1 x2 y2
        if {[$box xMin] <= $x2 + $reach && [$box xMax] >= $x1 - $reach && [$box yMin] <= $y2 + $reach && [$box yMax] >= $y1 - $reach} {
          set near 1
          break
        }
      }
      if {!$near} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $names [$net getName]]} continue
        dict set names [$net getName] 1
        lappend found $net
      }
    }
  }
  return $found
}

# Return the nets, routed or held, that a router's report names
proc reported_nets {report} {
  set found [dict create]
  foreach marker [violation_markers $report] {
    foreach source [lindex $marker 0] {
      lassign $source kind name
      if {$kind ne "net"} continue
      set net [report_net $name $report]
      if {![$net isSpecial]} {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

# Replace a net's guides with a box around its pins, a global cell wider on each side, on
# every layer from Metal1 to the top routing layer of its kind, cut into strips of one global
# cell along each layer's direction as the global router writes them
proc box_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set step [lindex [[$block getGCellGrid] getGridX] 1]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    foreach rectangle [iterm_rectangles $iterm] {
      lappend xs [lindex $rectangle 1] [lindex $rectangle 3]
      lappend ys [lindex $rectangle 2] [lindex $rectangle 4]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x1 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $step - 1) * $step)}]
  set y1 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $step - 1) * $step)}]
  set x2 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $step + 2) * $step)}]
  set y2 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $step + 2) * $step)}]
  set top $::max_routing_layer
  if {[$net getSigType] eq "CLOCK" && [info exists ::clock_routing_layers]} {
    set top [lindex [split $::clock_routing_layers -] 1]
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
      lappend layers $layer
    }
  }
  $net clearGuides
  foreach layer $layers above [lrange $layers 1 end] {
    if {$above eq ""} {
      set above $layer
    }
    set via [expr {[$layer getRoutingLevel] == 1 ? $above : $layer}]
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set x $x1} {$x < $x2} {incr x $step} {
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x $y1 [expr {min($x + $step, $x2)}] $y2] 0
      }
    } else {
      for {set y $y1} {$y < $y2} {incr y $step} {
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y $x2 [expr {min($y + $step, $y2)}]] 0
      }
    }
  }
}

# Route nets together with held nets released for them. A released net's own guides can be
# older than its wire, which the router refuses (DRT-0218), so it is routed on boxes around
# its pins, and its guides are put back after.
proc route_with_released {nets released report args} {
  set guides {}
  foreach net $released {
    lappend guides {*}[net_guides $net]
    box_guides $net
  }
  set failed [catch {route_nets_held [concat $nets $released] $report {*}$args} result]
  foreach net $released {
    $net clearGuides
  }
  create_guides $guides
  if {$failed} {
    error $result
  }
  return $result
}

proc write_names {file nets} {
  set channel [open $file w]
  foreach net $nets {
    puts $channel [$net getName]
  }
  close $channel
}

proc read_nets {file} {
  set channel [open $file]
  set names [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set nets {}
  foreach name $names {
    if {$name eq ""} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "read_nets: $file names net $name, which is not in the block"
    }
    lappend nets $net
  }
  return $nets
}

# Return the nets of pins named as INSTANCE/PIN, escaped or not
proc pin_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "pin_nets: no instance $name"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin_nets: no net on $pin"
    }
    if {[[$iterm getNet] getName] ni [lmap net $nets {$net getName}]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Router iterations of a trial route
set eco_trial_iterations 5

# Route the nets on a copy of the database in a session of its own, and return the router's
# violation count and the held nets that its report names
proc trial_eco_route {nets released folder} {
  file mkdir $folder
  write_db $folder/trial.odb
  write_names $folder/nets.txt $nets
  write_names $folder/released.txt $released
  set script {
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/eco_route.tcl
read_db FOLDER/trial.odb
set_backend_routing_layers
set nets [read_nets FOLDER/nets.txt]
set released [read_nets FOLDER/released.txt]
set violations [route_with_released $nets $released FOLDER/trial.drc.rpt -droute_end_iter ITERATIONS]
set blocking {}
if {$violations > 0} {
  set blocking [blocking_nets FOLDER/trial.drc.rpt [concat $nets $released]]
}
write_names FOLDER/blocking.txt $blocking
set channel [open FOLDER/violations.txt w]
puts $channel $violations
close $channel
}
  set channel [open $folder/trial.tcl w]
  puts $channel [string map [list FOLDER $folder ITERATIONS $::eco_trial_iterations] $script]
  close $channel
  file delete $folder/violations.txt
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit $folder/trial.tcl > $folder/trial.log 2>@1} message]} {
    # A pin of a held net that lost its access points beside a new cell stops the router
    # (DRT-1231); that net is then released as well
    set channel [open $folder/trial.log]
    set log [read $channel]
    close $channel
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "trial_eco_route: trial route failed, see $folder/trial.log: $message"
    }
    return [list -1 [pin_nets [lmap {line pin} $pins {set pin}]]]
  }
  if {![file exists $folder/violations.txt]} {
    error "trial_eco_route: trial route wrote no result, see $folder/trial.log"
  }
  set channel [open $folder/violations.txt]
  set violations [string trim [read $channel]]
  close $channel
  return [list $violations [read_nets $folder/blocking.txt]]
}

# Route an ECO's changed nets with every other wire held, and check the result
# (finish_eco_route). Where a held wire stands in the way of a changed net, the router cannot
# move it (one such conflict ran all 64 iterations). The router also keeps the nets of its
# first route in one session, so a route that releases nets cannot follow in the same session.
# Trial routes in sessions of their own therefore find the held nets that the router's report
# names, and the route here releases them from the start. Up to eight trials: the top's
# register delays of 225 nets took four trials from 266 violations to 3, and the route after
# them left one (a trial on the layout of signoff_13). Violations that the route still leaves
# are routed again in sessions of their own (repair_left_violations), and the pass then writes
# the database of that session (eco_result).
proc route_eco_nets {nets report stage label} {
  set folder [file rootname $report].trial
  set released {}
  for {set round 1} {$round <= 8} {incr round} {
    lassign [trial_eco_route $nets $released $folder] violations blocking
    if {$violations < 0} {
      set known [lmap net [concat $nets $released] {$net getName}]
      set new [lmap net $blocking {expr {[$net getName] in $known ? [continue] : $net}}]
      if {[llength $new] == 0} {
        error "route_eco_nets: pins of routed or released nets have no access point, see $folder/trial.log"
      }
      puts "ECO route trial $round: stopped on [llength $new] held nets whose pins lost their access points"
      lappend released {*}$new
      continue
    }
    puts "ECO route trial $round: $violations violations, [llength $blocking] held nets named in them or beside their pins"
    if {$violations == 0 || [llength $blocking] == 0} break
    lappend released {*}$blocking
  }
  if {[llength $released] > 0} {
    puts "ECO route: releasing [llength $released] held nets: [lmap net $released {$net getName}]"
  }
  set violations [route_with_released $nets $released $report]
  if {$violations == 0} {
    finish_eco_route [concat $nets $released] $stage $label
    return
  }
  repair_left_violations $nets $released $report $stage $label
}

# Rounds of the route of left violations
set eco_repair_rounds 3

# Route the nets that the router's violations name again, in sessions of their own on the
# database as routed, with every other wire held: the nets of the ECO's route on their guides,
# and the held or released nets named, with the held nets on the pins beside a marker that names
# an instance (blocking_nets), on boxes around their pins. Each round reads the database of the
# round before; the last one that leaves no violation is checked there (finish_eco_route) and is
# the pass's result (eco_result). The held route of the top's first fast hold pass left one
# Metal2 spacing violation at an SRAM's pins after its eight trials (run signoff_15).
proc repair_left_violations {nets released report stage label} {
  set folder [file rootname $report].left
  file mkdir $folder
  write_db $folder/left_0.odb
  write_names $folder/nets.txt $nets
  write_names $folder/released.txt $released
  set script {
source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl
set ::build_dir BUILD_DIR
read_db FOLDER/left_INPUT.odb
set_backend_routing_layers
set nets [read_nets FOLDER/nets.txt]
set released [read_nets FOLDER/released.txt]
set names [lmap net $nets {$net getName}]
set again {}
set freed {}
foreach net [concat [reported_nets REPORT] [blocking_nets REPORT [reported_nets REPORT]]] {
  if {[$net getName] in $names} {
    lappend again $net
  } else {
    lappend freed $net
  }
}
puts "ECO left violations: routing [llength $again] nets of the ECO and [llength $freed] other nets again: [lmap net [concat $again $freed] {$net getName}]"
set violations [route_with_released $again $freed FOLDER/left_OUTPUT.drc.rpt]
set channel [open FOLDER/violations_OUTPUT.txt w]
puts $channel $violations
close $channel
if {$violations == 0} {
  finish_eco_route [concat $nets $released $freed] STAGE {LABEL}
}
write_db FOLDER/left_OUTPUT.odb
}
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
  set input 0
  set current $report
  for {set round 1} {$round <= $::eco_repair_rounds} {incr round} {
    set channel [open $folder/round_$round.tcl w]
    puts $channel [string map [list FOLDER $folder INPUT $input OUTPUT $round REPORT $current \
      BUILD_DIR $::build_dir STAGE $stage LABEL $label] $script]
    close $channel
    puts "ECO route: [count_violations $current] violations left, routing their nets again in a session of their own (round $round)"
    file delete $folder/violations_$round.txt
    if {[catch {exec [info nameofexecutable] -no_init -threads $threads -exit $folder/round_$round.tcl > $folder/round_$round.log 2>@1} message]} {
      error "repair_left_violations: round $round failed, see $folder/round_$round.log: $message"
    }
    if {![file exists $folder/violations_$round.txt]} {
      error "repair_left_violations: round $round wrote no result, see $folder/round_$round.log"
    }
    set channel [open $folder/violations_$round.txt]
    set violations [string trim [read $channel]]
    close $channel
    puts "ECO route: round $round left $violations violations"
    if {$violations == 0} {
      set ::eco_result $folder/left_$round.odb
      return
    }
    set input $round
    set current $folder/left_$round.drc.rpt
  }
  error "route_eco_nets: violations remain after $::eco_repair_rounds rounds of their nets, see $current"
}

# Return a net's wire as shapes: {segment layer xMin yMin xMax yMax}, {via via x y} and
# {patch layer xMin yMin xMax yMax}. The decoder gives a patch's layer and point but not its
# offsets, which are read from the wire's own data.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set point [$path_shape cget -point]
      lappend shapes [list via $via [$point getX] [$point getY]]
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete

  # Patches
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $offsets] == 0} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set count 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      4 - 5 {set point [$decoder getPoint]}
      8 {
        if {$point eq ""} {
          error "wire_shapes: patch without a point on [[$wire getNet] getName]"
        }
        lassign [lindex $offsets $count] x1 y1 x2 y2
        lassign $point x y
        lappend shapes [list patch [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}]]
        incr count
      }
    }
  }
  $decoder -delete
  if {$count != [llength $offsets]} {
    error "wire_shapes: [llength $offsets] patches in the data of [[$wire getNet] getName], $count decoded"
  }
  return $shapes
}

# Return a net's wire as rectangles {layer xMin yMin xMax yMax part}; the layers of one via
# share a part
proc wire_rectangles {wire} {
  set rectangles {}
  set part 0
  foreach shape [wire_shapes $wire] {
    incr part
    if {[lindex $shape 0] ne "via"} {
      lassign $shape kind layer x1 y1 x2 y2
      lappend rectangles [list [$layer getName] $x1 $y1 $x2 $y2 $part]
      continue
    }
    lassign $shape kind via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend rectangles [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $part]
    }
  }
  return $rectangles
}

# Return the pin shapes of an instance terminal as {layer xMin yMin xMax yMax}
proc iterm_rectangles {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set rectangles {}
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] \
            [expr {$height - $y1}]] x1 x2 y1 y2
        }
        default {error "iterm_rectangles: [$inst getName] has orientation $orient"}
      }
      lappend rectangles [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $rectangles
}

# Tell whether a net's wire joins all its terminals: the wire's rectangles and the pins' shapes
# are merged where they touch on a layer, and every terminal must end in one group
proc net_is_connected {net} {
  set terminals {}
  set rectangles {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend terminals $name
    foreach rectangle [iterm_rectangles $iterm] {
      lappend rectangles [list {*}$rectangle $name]
    }
  }
  foreach bterm [$net getBTerms] {
    set name [$bterm getName]
    lappend terminals $name
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend rectangles [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] $name]
      }
    }
  }
  if {[llength $terminals] < 2} {
    return 1
  }
  if {[$net getWire] ne "NULL"} {
    lappend rectangles {*}[wire_rectangles [$net getWire]]
  }

  # Merge the parts that touch, layer by layer, sweeping along x
  array set parent {}
  foreach rectangle $rectangles {
    set parent([lindex $rectangle 5]) [lindex $rectangle 5]
  }
  foreach rectangle $rectangles {
    lappend by_layer([lindex $rectangle 0]) $rectangle
  }
  foreach layer [array names by_layer] {
    set list [lsort -integer -index 1 $by_layer($layer)]
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] _ ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] _ bx1 by1 bx2 by2 b
        if {$bx1 > $ax2} break
        if {$by1 > $ay2 || $by2 < $ay1} continue
        while {$parent($a) ne $a} {set a $parent($a)}
        while {$parent($b) ne $b} {set b $parent($b)}
        if {$a ne $b} {
          set parent($b) $a
        }
      }
    }
  }
  set roots {}
  foreach terminal $terminals {
    if {![info exists parent($terminal)]} {
      return 0
    }
    set root $terminal
    while {$parent($root) ne $root} {set root $parent($root)}
    lappend roots $root
  }
  return [expr {[llength [lsort -unique $roots]] == 1}]
}

# Stop on any signal net, of the given ones or else of the whole block, whose wire leaves a
# driver or load apart from the rest of the net
proc check_open_nets {{nets {}}} {
  if {[llength $nets] == 0} {
    set nets [[ord::get_db_block] getNets]
  }
  set open {}
  set checked 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr checked
    if {![net_is_connected $net]} {
      lappend open [$net getName]
    }
  }
  puts "Open nets: [llength $open] of $checked signal nets"
  if {[llength $open] > 0} {
    error "check_open_nets: [llength $open] open nets, such as [lrange $open 0 9]"
  }
}
