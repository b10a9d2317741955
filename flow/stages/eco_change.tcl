# Functional ECO of the routed top

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir
set start_odb $eco_release_dir/$eco_start.odb
set start_spef $eco_release_dir/$eco_start.spef

# Return a database net of a patch reference, {db NAME} or {new NAME}, making a new one
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name
  set net [$block findNet $name]
  if {$kind eq "db" && $net eq "NULL"} {
    error "ECO patch: net $name is not in the database"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Connect an instance pin to a net, also where the net is kept from repair
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Return the instance of a name, or stop
proc patch_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $name in the database"
  }
  return $inst
}

# Remove an instance, also from nets kept from repair, such as its clock's
proc remove_instance {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
}

# Return the loads of a net that are inputs of instances or output ports, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT} && ![$iterm isSpecial] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::diode_cell]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Write the start's cells as name master x y orientation, for the report of what the ECO changed
proc write_cells {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $channel
}

# Report the time of a step
proc step_done {label start} {
  puts [format "ECO step: %s in %.0f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Change: the patch from the two synthesised netlists, put into the start database
proc change_session {} {
  set block_start [clock milliseconds]
  open_built_stage ../sqm_top/$::eco_start.odb slow
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Time the start on its own extraction, read from a copy so that the release's folder stays as
  # it is; the new nets are estimated once they are placed
  file copy -force $::start_spef $::eco_dir/start.spef
  read_corner_spef slow $::eco_dir/start.spef

  # Write the database's netlist, places, nets and pin directions for the cone finder
  set start [clock milliseconds]
  write_verilog -remove_cells $::filler_cells $::eco_dir/start.v
  write_cells $::eco_dir/start.cells
  set channel [open $::eco_dir/start.places w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] $x $y]
  }
  close $channel
  set channel [open $::eco_dir/start.nets w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    puts $channel [list [$net getName] [llength [net_loads $net]] [$net isDoNotTouch] [$net getSigType]]
  }
  close $channel
  set channel [open $::eco_dir/start.pins w]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        puts $channel [list [$master getName] [$mterm getName] [$mterm getIoType]]
      }
    }
  }
  close $channel
  step_done "database netlist written" $start

  # Find the changed registers and their cones
  set start [clock milliseconds]
  exec python3 flow/stages/eco_cones.py \
    --release $::eco_release_dir/1_synth.v \
    --changed $::build_dir/1_synth.v \
    --database $::eco_dir/start.v \
    --liberty $::cell_liberty(slow) \
    --pins $::eco_dir/start.pins \
    --places $::eco_dir/start.places \
    --nets $::eco_dir/start.nets \
    --words $::eco_pattern_words \
    --seed $::eco_pattern_seed \
    --max-fanout $::eco_clock_leaf_fanout \
    --ignore {*}$::eco_ignored_sinks \
    --patch $::eco_dir/patch.txt \
    --report $::build_dir/reports/eco_cones.txt >@ stdout 2>@ stderr
  step_done "cones found" $start

  set start [clock milliseconds]
  begin_eco
  set channel [open $::eco_dir/start.wires w]
  puts $channel [wire_geometries]
  close $channel
  set channel [open $::eco_dir/patch.txt]
  set lines [lmap line [split [read $channel] "\n"] {expr {[string match "#*" $line] || $line eq "" ? [continue] : $line}}]
  close $channel

  # Take the removed registers out of their chains: what their scan input carried goes on to
  # where their output went in the chain. The nets that lose a load are swept after.
  set released {}
  foreach line $lines {
    if {[lindex $line 0] ne "remove"} continue
    set inst [patch_instance [lindex $line 1]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend released [$iterm getNet]
      }
    }
    set scan_net [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $scan_net
      puts "ECO: port [$bterm getName] takes the scan chain from [$scan_net getName]"
    }
    foreach load [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      set pin [[$load getMTerm] getName]
      set master [[[$load getInst] getMaster] getName]
      set chained [expr {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")}]
      # A buffer or hold delay in the chain goes with it, where it feeds the chain alone
      if {!$chained && [regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
        set next [[[$load getInst] findITerm X] getNet]
        set scan [llength [scan_sinks $next]]
        if {$scan > 0 && $scan != [llength [net_loads $next]]} {
          error "ECO: [[$load getInst] getName] carries the chain after [$inst getName] and other logic too"
        }
        set chained [expr {$scan > 0}]
      }
      if {$chained} {
        connect_kept $load $scan_net
        puts "ECO: [[$load getInst] getName]/$pin takes the scan chain from [$scan_net getName]"
      }
    }
    puts "ECO: removing register [$inst getName]"
    remove_instance $inst
  }

  # New cells at the places that the cone finder gave, legalized at the end
  set count 0
  foreach line $lines {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line kind name master connections x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin reference} $connections {
      connect_kept [$inst findITerm $pin] [patch_net $reference]
    }
    incr count
  }
  puts "ECO: $count new cells"

  # Changed inputs onto their new nets
  foreach line $lines {
    if {[lindex $line 0] ne "connect"} continue
    lassign $line kind name pin reference
    set iterm [[patch_instance $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
    }
    connect_kept $iterm [patch_net $reference]
  }

  # New registers as scan registers, clocked from a leaf of their clock's tree with room for a
  # sink, whose arrival is nearest the mean of the registers they read and feed
  foreach line $lines {
    if {[lindex $line 0] ne "register"} continue
    lassign $line kind name master connections x y clocks
    set scan_master [dict get {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2} $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin reference} $connections {
      connect_kept [$inst findITerm $pin] [patch_net $reference]
    }
    add_register_clock $inst $clocks
    add_register_scan $inst
  }

  step_done "patch applied" $start

  # Sweep the logic that the patch left without loads
  set start [clock milliseconds]
  sweep_dead_cells $released
  check_inputs_driven
  step_done "dead logic swept" $start

  # Repair slew, capacitance and fanout on the changed nets alone
  set start [clock milliseconds]
  estimate_parasitics -placement
  repair_changed_nets {repair_design -slew_margin $::electrical_margin -cap_margin $::electrical_margin}
  step_done "changed nets repaired" $start

  set start [clock milliseconds]
  end_eco 6_1_change
  step_done "legalized and routed" $start
  write_eco_result 6_1_change.odb
  step_done "change session" $block_start
}

# Write a session's database: the open one, or the one that the route of its left violations
# wrote in a session of its own
proc write_eco_result {output} {
  if {[info exists ::eco_result]} {
    puts "ECO: the database of $::eco_result"
    file copy -force $::eco_result $::build_dir/$output
  } else {
    write_db $::build_dir/$output
  }
}

# Clock a new register from a leaf of the candidate nets within reach that has room for a
# sink, whose arrival at the slow corner is nearest the mean of the registers that the new one
# reads and feeds
proc add_register_clock {inst candidates} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set reach [ord::microns_to_dbu $::eco_clock_leaf_reach]
  set neighbours {}
  foreach pin [concat \
      [get_fanin -to [get_pins $name/D] -startpoints_only -flat] \
      [get_fanout -from [get_pins $name/Q] -endpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1 && [get_full_name $cell] ne $name} {
      lappend neighbours [get_full_name $clock_pin]
    }
  }
  set neighbours [lsort -unique $neighbours]
  if {[llength $neighbours] == 0} {
    error "ECO clock: $name reads and feeds no clocked register"
  }
  set clock_name [get_name [lindex [get_property [get_pins [lindex $neighbours 0]] clocks] 0]]
  set arrivals [lmap pin $neighbours {pin_latency $clock_name $pin}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "ECO clock: %s reads and feeds %d registers of %s, arrivals %.3f to %.3f ns, mean %.3f ns" \
    $name [llength $neighbours] $clock_name [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

  set best ""
  foreach name_net $candidates {
    set net [$block findNet $name_net]
    if {$net eq "NULL"} {
      error "ECO clock: candidate net $name_net is not in the database"
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] + 1 > $::eco_clock_leaf_fanout} continue
    set near 0
    foreach sink $sinks {
      if {[distance [$sink getInst] $inst] <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set sink [lindex $sinks 0]
    set arrival [pin_latency $clock_name [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set gap [expr {abs($arrival - $target)}]
    puts [format "ECO clock: leaf %s, %d sinks, arrival %.3f ns" [$net getName] [llength $sinks] $arrival]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap $arrival [llength $sinks]]
    }
  }
  if {$best eq ""} {
    error "ECO clock: no leaf of $clock_name within $::eco_clock_leaf_reach um of $name has room for a sink"
  }
  lassign $best net gap arrival sinks
  connect_kept [$inst findITerm CLK] $net
  puts [format "ECO clock: %s on %s (%d sinks before), arrival %.3f ns, %.3f ns from the mean" \
    [$inst getName] [$net getName] $sinks $arrival $gap]
}

# Stitch a new scan register into the chain link of its clock domain that it lengthens least:
# between a scan register and the next, both on the new register's clock, so that the chain
# crosses no tree; its scan enable from the nearest scan register's enable net with room
proc add_register_scan {inst} {
  set block [ord::get_db_block]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
  set best ""
  set enable ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other findITerm SCD] eq "NULL"} continue
    set enable_net [[$other findITerm SCE] getNet]
    if {$enable_net ne "NULL" && [llength [net_loads $enable_net]] < $::eco_clock_leaf_fanout} {
      if {$enable eq "" || [distance $other $inst] < [lindex $enable 1]} {
        set enable [list $enable_net [distance $other $inst]]
      }
    }
    set scan_net [[$other findITerm SCD] getNet]
    set driver ""
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} continue
    if {[distance $driver $inst] > [ord::microns_to_dbu $::eco_clock_leaf_reach]} continue
    set clocks {}
    foreach register [list $driver $other] {
      set found [get_property [get_pins [$register getName]/CLK] clocks]
      lappend clocks [expr {[llength $found] == 1 ? [get_name $found] : ""}]
    }
    if {[lindex $clocks 0] ne $clock_name || [lindex $clocks 1] ne $clock_name} continue
    set cost [expr {[distance $driver $inst] + [distance $inst $other] - [distance $driver $other]}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $driver $other $cost]
    }
  }
  if {$best eq ""} {
    error "ECO scan: no chain link of $clock_name near [$inst getName]"
  }
  if {$enable eq ""} {
    error "ECO scan: no scan enable net with room near [$inst getName]"
  }
  lassign $best driver other cost
  connect_kept [$inst findITerm SCE] [lindex $enable 0]
  connect_kept [$inst findITerm SCD] [[$other findITerm SCD] getNet]
  connect_kept [$other findITerm SCD] [[$inst findITerm Q] getNet]
  puts [format "ECO scan: %s between %s and %s, %.1f um more chain, enable from %s" [$inst getName] \
    [$driver getName] [$other getName] [ord::dbu_to_microns $cost] [[lindex $enable 0] getName]]
}

# Remove the logic that drives the given nets where they have no load left, and so on up its
# cone, with the antenna diodes on the nets removed; registers, macros, clock nets and kept cells
# stay
proc sweep_dead_cells {nets} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::diode_cell]
  set removed 0
  set diodes 0
  set names [lmap net $nets {$net getName}]
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [net_loads $net]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[$master isBlock] || [$driver isDoNotTouch] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
      set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      if {[llength [concat {*}[lmap output $outputs {net_loads $output}]]] > 0} continue
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]
      puts "ECO sweep: [$driver getName] ([$master getName])"
      remove_instance $driver
      incr removed
      lappend names {*}$inputs
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $diode} {
        remove_instance [$iterm getInst]
        incr diodes
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "ECO sweep: $removed dead cells and $diodes antenna diodes removed"
}

# Stop on an instance input left on a net that nothing drives
proc check_inputs_driven {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driven [expr {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]] > 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "ECO: [llength $open] instance inputs on undriven nets"
  if {[llength $open] > 0} {
    error "ECO: inputs on undriven nets, such as [lrange $open 0 9]"
  }
}

# Return the ECO's own cells: those not in the start, and the registers whose inputs it changed
proc eco_cells {} {
  set channel [open $::eco_dir/start.cells]
  set start [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      dict set start [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
  set ::start_cells $start
  set channel [open $::eco_dir/patch.txt]
  set touched [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "connect"} {
      dict set touched [lindex $line 1] 1
    }
  }
  close $channel
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::filler_cells} continue
    if {![dict exists $start $name] || [dict exists $touched $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Run a repair command with every cell and net kept from it but the cells that the ECO added,
# the nets that they drive and the registers on those nets; the marks are put back as they were
# after. The release's cells keep their size, so that legalization moves none of them: the
# registers are open only for buffers in front of them (a kept load takes none, RSZ-3006), and
# their stronger twin is barred meanwhile. The nets that the ECO only reads keep their loads.
proc repair_changed_nets {command} {
  set block [ord::get_db_block]
  set free [dict create]
  set free_nets [dict create]
  foreach inst [eco_cells] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    dict set free [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[$iterm isOutputSignal]} {
        dict set free_nets [$net getName] 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} {
            dict set free [[$load getInst] getName] 1
          }
        }
      }
    }
  }
  set_dont_use sg13g2_sdfrbpq_2
  set kept_insts {}
  set kept_nets {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $free [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
  puts "ECO repair: [dict size $free] cells and [dict size $free_nets] nets open to repair"
  set failed [catch {uplevel #0 $command} message]
  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  unset_dont_use sg13g2_sdfrbpq_2
  if {$failed} {
    error $message
  }
}

# Open a routed stage of the ECO in a mode at its corners, with its extracted parasitics
proc open_eco_stage {stage mode corners} {
  if {$mode eq "func"} {
    open_built_stage $stage.odb $corners
  } else {
    read_clock_settings
    read_corner_views $corners
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints $::sdc_files($mode)
    set_wire_parasitics
    set_clock_wire_parasitics
    set_backend_routing_layers
    set_dont_use $::repair_dont_use_cells
  }
  foreach corner $corners {
    read_corner_spef $corner $::build_dir/$stage.spef
  }
}

# Return the worst slack of the endpoints that the ECO's cells reach or are, in ns
proc eco_endpoint_slack {path_delay} {
  set pins {}
  foreach inst [eco_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set endpoints [get_fanout -from [get_pins $pins] -endpoints_only -flat]
  foreach inst [eco_cells] {
    foreach pin {D SCD} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend endpoints [get_pins [$inst getName]/$pin]
      }
    }
  }
  set worst 1e3
  foreach path [find_timing_paths -to $endpoints -path_delay $path_delay -group_path_count [llength $endpoints] -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
  }
  return $worst
}

# Repair: setup where the pass loads the slow corner, and hold, on the ECO's cells and nets alone
proc repair_session {mode corners input output} {
  set block_start [clock milliseconds]
  open_eco_stage $input $mode $corners
  set setup [expr {"slow" in $corners && $mode eq "func" ? [eco_endpoint_slack max] : 1e3}]
  set hold [eco_endpoint_slack min]
  puts [format "ECO %s at %s: worst setup %.3f ns, hold %.3f ns at the ECO's endpoints" $mode $corners $setup $hold]
  if {$setup >= 0.0 && $hold >= $::eco_hold_margin} {
    puts "ECO $mode at $corners: nothing to repair"
    file copy -force $::build_dir/$input.odb $::build_dir/$output.odb
    file copy -force $::build_dir/$input.spef $::build_dir/$output.spef
    step_done "$mode at $corners, unchanged" $block_start
    return 0
  }
  begin_eco
  if {$setup < 0.0} {
    repair_changed_nets {repair_timing -setup -setup_margin 0.03 -repair_tns 100}
    puts [format "ECO: setup at the ECO's endpoints after repair %.3f ns" [eco_endpoint_slack max]]
  }
  if {$hold < $::eco_hold_margin} {
    repair_changed_nets {repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.0}
    puts [format "ECO: hold at the ECO's endpoints after repair %.3f ns" [eco_endpoint_slack min]]
  }
  end_eco $output
  write_eco_result $output.odb
  step_done "$mode at $corners, repaired" $block_start
  return 1
}

# Antennas that a route left: repaired with diodes whose nets are routed with every other wire
# held, in a session of their own as the release's ECO does (repair_routed_antennas)
proc antenna_session {input output} {
  set block_start [clock milliseconds]
  open_built_stage $input.odb slow
  repair_routed_antennas $output
  write_eco_result $output.odb
  step_done "antennas of $input" $block_start
}

# Final: fill, views, parasitics, reports and the checks of the ECO
proc final_session {input} {
  set block_start [clock milliseconds]
  open_built_stage $input.odb
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect

  # Write the database and the DEF before extraction, which drops the router's patches
  write_db $::build_dir/6_final.odb
  write_def $::build_dir/6_final.def
  write_verilog -remove_cells $::filler_cells $::build_dir/6_final.v
  check_open_nets
  report_changes
  report_scan_chains

  extract_corner_parasitics 6_final
  report_clock_trees 6_final
  report_corner_slack 6_final
  report_timing_summary 6_final
  check_antennas -report_file $::build_dir/reports/6_final.antennas.txt
  # The ECO adds no port or clock: the views take the top's constraints as they stand
  foreach mode {func shift} {
    file copy -force $::sdc_files($mode) $::build_dir/6_final.$mode.sdc
  }
  step_done "final views" $block_start
}

# Return each routed net's wire as a checksum of its shapes. The held route of the ECO writes
# every held wire back anew, in another encoding of the same shapes, so the encoding tells no
# rerouted net (wire_signature).
proc wire_geometries {} {
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set record [$net getName] [zlib crc32 [lsort [lmap shape [wire_rectangles $wire] {lrange $shape 0 4}]]]
    }
  }
  return $record
}

# Report the cells that the ECO added, removed, resized and moved against the start, and the
# nets that it routed again, before extraction drops the router's patches from the wires
proc report_changes {} {
  set channel [open $::eco_dir/start.cells]
  set start [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
      dict set start [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  set added {}
  set resized {}
  set moved {}
  set now [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict set now $name 1
    if {![dict exists $start $name]} {
      lappend added [list $name $master]
      continue
    }
    lassign [dict get $start $name] old_master old_x old_y
    if {$old_master ne $master} {
      lappend resized [list $name $old_master $master]
    }
    if {$old_x != $x || $old_y != $y} {
      lappend moved [list $name $master [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
    }
  }
  set removed {}
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      lappend removed [list $name [lindex $entry 0]]
    }
  }
  set fillers [llength [lmap entry [concat $added $removed] {expr {[lindex $entry end] in $::filler_cells ? 1 : [continue]}}]]
  set channel [open $::build_dir/reports/eco_changes.txt w]
  foreach {label entries} [list added $added removed $removed resized $resized moved $moved] {
    set cells [lmap entry $entries {expr {[lindex $entry 1] in $::filler_cells ? [continue] : $entry}}]
    set line "cells $label: [llength $cells]"
    puts "ECO: $line"
    puts $channel $line
    foreach entry $cells {
      puts $channel "  $entry"
    }
  }
  set line "filler cells taken out or put back: $fillers"
  puts "ECO: $line"
  puts $channel $line
  set input [open $::eco_dir/start.wires]
  set before [read $input]
  close $input
  set nets [dict create]
  dict for {name signature} [wire_geometries] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      dict set nets $name 1
    }
  }
  set line "nets routed again: [dict size $nets]"
  puts "ECO: $line"
  puts $channel $line
  foreach name [lsort [dict keys $nets]] {
    puts $channel "  $name"
  }
  close $channel
}

# Return the scan pins and lockup latch inputs that a net feeds, through buffers and delay cells
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
      lappend found {*}[scan_sinks [[$inst findITerm X] getNet]]
    } elseif {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      lappend found $iterm
    }
  }
  return $found
}

# Tell whether a net reaches another through buffers and delay cells
proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]] && [reaches [[$inst findITerm X] getNet] $target]} {
      return 1
    }
  }
  return 0
}

# Trace every chain of the top from its scan input to its scan output, check that it changes
# clock only through a lockup latch and that every scan register is on one, and write the chain
# description as the scan stage writes it
proc report_scan_chains {} {
  set block [ord::get_db_block]
  set domain_of [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock [get_name $clock] -edge_triggered -cells] {
      dict set domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  set scan_registers [llength [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? 1 : [continue]}}]]
  set channel [open $::build_dir/reports/scan_chains.txt w]
  set chained 0
  set problems {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set index [expr {$::scan_chain_first + $chain}]
    set net [[$block findBTerm "$::scan_in_port\[$index\]"] getNet]
    set out_net [[$block findBTerm "$::scan_out_port\[$index\]"] getNet]
    set registers {}
    set lockups 0
    set through_lockup 0
    set previous ""
    while {1} {
      set next [scan_sinks $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        lappend problems "chain $index branches into [llength $next] scan pins after [$net getName]"
        break
      }
      set inst [[lindex $next 0] getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        incr lockups
        set through_lockup 1
      } else {
        set domain [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : ""}]
        if {$previous ne "" && $domain ne $previous && !$through_lockup} {
          lappend problems "chain $index changes from $previous to $domain at [$inst getName] without a lockup latch"
        }
        set previous $domain
        set through_lockup 0
        lappend registers [$inst getName]
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {![reaches $net $out_net]} {
      lappend problems "chain $index does not end on $::scan_out_port\[$index\]"
    }
    incr chained [llength $registers]
    set line [format "chain %d: %d registers, %d lockup latches, from %s to %s" $index [llength $registers] \
      $lockups [lindex $registers 0] [lindex $registers end]]
    puts "ECO: $line"
    puts $channel $line
  }
  close $channel
  if {$chained != $scan_registers} {
    lappend problems "$chained of $scan_registers scan registers are on chains"
  }
  if {[llength $problems] > 0} {
    error "scan chains: [join $problems {; }]"
  }
}

# Run one step in a session of its own
proc run_step {step args} {
  set ::env(ECO_STEP) [list $step {*}$args]
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/eco_change.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_STEP)
}

# Repair the antennas that the route of a stage left, up to three rounds, and return the stage
# that the next step reads
proc antenna_rounds {stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set count_file $::build_dir/reports/$stage.antenna_count
    if {![file exists $count_file]} {
      return $stage
    }
    set channel [open $count_file]
    set antennas [string trim [read $channel]]
    close $channel
    if {$antennas == 0} {
      return $stage
    }
    set output ${stage}_antennas
    file delete $::build_dir/$output.odb $::build_dir/$output.spef $::build_dir/reports/$output.antenna_count
    run_step antennas $stage $output
    extract_step $output
    set stage $output
  }
  error "ECO: antennas remain after three rounds, see $::build_dir/reports/$stage.antennas.txt"
}

proc extract_step {stage} {
  set start [clock milliseconds]
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
  unset ::env(EXTRACT_STAGE)
  step_done "extraction of $stage" $start
}

if {[info exists ::env(ECO_STEP)]} {
  set step [lindex $::env(ECO_STEP) 0]
  switch $step {
    change {
      change_session
    }
    repair {
      set ::eco_repaired [repair_session {*}[lrange $::env(ECO_STEP) 1 end]]
    }
    antennas {
      antenna_session {*}[lrange $::env(ECO_STEP) 1 end]
    }
    final {
      final_session [lindex $::env(ECO_STEP) 1]
    }
    default {
      error "eco_change.tcl: unknown step $step"
    }
  }
} else {
  set start [clock milliseconds]
  puts "ECO: from $start_odb"
  file delete $build_dir/6_1_change.odb $build_dir/6_final.odb
  file delete $build_dir/reports/6_1_change.antenna_count
  run_step change
  extract_step 6_1_change
  set input [antenna_rounds 6_1_change]
  set index 2
  foreach pass $eco_passes {
    lassign $pass mode corners
    set output 6_${index}_[string map {" " _} "$mode $corners"]
    file delete $build_dir/$output.odb $build_dir/$output.spef $build_dir/reports/$output.antenna_count
    run_step repair $mode $corners $input $output
    if {![file exists $build_dir/$output.spef]} {
      extract_step $output
    }
    set input [antenna_rounds $output]
    incr index
  }
  run_step final $input

  # Clock pin slew at the typical corner, in a session of its own
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/clock_slew.tcl >@ stdout 2>@ stderr

  # Check the final netlist against the changed one on patterns of another seed
  exec python3 flow/stages/eco_cones.py --check \
    --changed $build_dir/1_synth.v \
    --database $build_dir/6_final.v \
    --liberty $cell_liberty(slow) \
    --pins $eco_dir/start.pins \
    --words $eco_pattern_words \
    --seed [expr {$eco_pattern_seed + 10}] \
    --ignore {*}$eco_ignored_sinks \
    --report $build_dir/reports/eco_check.txt >@ stdout 2>@ stderr
  step_done "ECO stage" $start
}
