# Hand-off read-back

source flow/lib/kit.tcl
set handoff $::env(CHECK_HANDOFF)
set view $::env(CHECK_VIEW)
set levels $::env(CHECK_LEVELS)
set failures 0

proc pass {text} {
  puts "pass: $text"
}

proc failed {text} {
  puts "FAIL: $text"
  incr ::failures
}

# Run a command in OpenROAD or OpenSTA and return its warnings and errors
proc messages_of {command} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set error_seen [catch {uplevel #0 $command} error]
    set text [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set error_seen [catch {uplevel #0 $command} error]
    set text [sta::redirect_string_end]
  }
  set found [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {$error_seen} {
    lappend found $error
  }
  return $found
}

# Run a read or link, failing on any warning or error it gives
proc read_clean {label command} {
  set found [messages_of $command]
  if {[llength $found] > 0} {
    failed "$label: [llength $found] warnings or errors, the first: [lindex $found 0]"
    return 0
  }
  pass "$label: read without warning"
  return 1
}

# Return the bit names of a Liberty cell's ports
proc liberty_pins {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  return [lsort $names]
}

# Abstracts in OpenROAD on the kit's technology, with their pins, supplies and obstructions
if {$view eq "abstract"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $sram_names {
    read_lef [sram_lef $name]
  }
  foreach level $levels {
    set file $handoff/$level/$level.lef
    if {![read_clean $file [list read_lef $file]]} continue
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      failed "$file: no macro $level"
      continue
    }
    set signals 0
    set supplies {}
    set bare {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [$mterm getSigType]"
      } else {
        incr signals
      }
      if {[llength [$mterm getMPins]] == 0} {
        lappend bare [$mterm getName]
      }
    }
    set obstructions [llength [$master getObstructions]]
    set size [format "%.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    if {[$master getType] ne "BLOCK"} {
      failed "$file: $level is of class [$master getType], not BLOCK"
    } elseif {$signals == 0 || [llength $bare] > 0} {
      failed "$file: $signals signal pins, [llength $bare] pins without a shape ([lrange $bare 0 4])"
    } elseif {![string match "*POWER*" $supplies] || ![string match "*GROUND*" $supplies]} {
      failed "$file: supply pins {$supplies}, a power and a ground pin expected"
    } elseif {$obstructions == 0} {
      failed "$file: no obstruction"
    } else {
      pass "$file: $level $size, $signals signal pins, supplies {$supplies}, $obstructions obstructions"
    }
  }
}

# One Liberty view, alone in its session: a view of the same cell read after another with
# other arcs draws warnings that belong to neither. OpenROAD holds its pins to the abstract's.
if {$view eq "liberty"} {
  set file $::env(CHECK_LIBERTY)
  set level [file tail [file dirname $file]]
  set library [file rootname [file tail $file]]
  if {[read_clean $file [list read_liberty $file]]} {
    set lib [sta::find_liberty $library]
    set cell [expr {$lib eq "NULL" ? "NULL" : [$lib find_liberty_cell $level]}]
    if {$cell eq "NULL"} {
      failed "$file: no cell $level in a library $library"
    } elseif {[set arcs [llength [$cell timing_arc_sets]]] == 0} {
      failed "$file: $level has no timing arc"
    } else {
      pass "$file: $level with $arcs timing arcs"
    }
    if {$cell ne "NULL" && [info commands ord::get_db] ne ""} {
      if {[catch {read_lef $tech_lef; read_lef $handoff/$level/$level.lef} error]} {
        failed "$file: $level.lef unread, no pins to compare with: $error"
      } elseif {[set master [[ord::get_db] findMaster $level]] eq "NULL"} {
        failed "$file: no macro $level in $level.lef"
      } else {
        set pins [liberty_pins $cell]
        set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        set only_liberty [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        set only_lef [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
        if {[llength $only_liberty] + [llength $only_lef] > 0} {
          failed "$file: pins apart from $level.lef's, in the Liberty only {[lrange $only_liberty 0 4]}, in the LEF only {[lrange $only_lef 0 4]}"
        } else {
          pass "$file: the [llength $pins] pins of $level.lef"
        }
      }
    }
  }
}

# Netlist, parasitics and constraints of one level in OpenSTA at one mode and corner, the
# partitions by their hand-off views of the same mode and corner
if {$view eq "timing"} {
  set level $::env(CHECK_LEVEL)
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set directory $handoff/$level
  puts "Reading $level in $mode mode at the $corner corner"
  read_liberty $cell_liberty($corner)
  foreach name $sram_names {
    read_liberty [sram_liberty $name $corner]
  }
  foreach block $::env(CHECK_BLOCKS) {
    set file $handoff/$block/${block}_${mode}_$corner.lib
    read_clean $file [list read_liberty $file]
  }
  set linked [expr {[read_clean $directory/$level.v [list read_verilog $directory/$level.v]]
                    && [read_clean "link_design $level" [list link_design $level]]}]
  if {!$linked} {
    puts "check-handoff: $level cannot be timed unlinked"
    exit 1
  }
  pass "$level: [llength [get_cells *]] instances linked"
  read_clean $directory/${level}_$corner.spef [list read_spef $directory/${level}_$corner.spef]
  set clock_tree_built 1
  read_clean $directory/${level}_$mode.sdc [list read_sdc $directory/${level}_$mode.sdc]
  if {[llength [all_clocks]] == 0} {
    failed "${level}_$mode.sdc: no clock"
  }

  # Every driver with a load must be annotated; the tree builder's dummy loads drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  set partial 0
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      if {$section eq "partially unannotated"} {
        set partial $count
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "unannotated"} continue
    # A port's net carries the port's name in a Verilog netlist
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      failed "unannotated driver $name: not found in the netlist"
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                      + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    failed "${level}_$corner.spef: [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]), $partial partially"
  } else {
    pass "${level}_$corner.spef: every loaded driver annotated"
  }

  # Worst paths must report
  sta::redirect_string_begin
  report_checks -path_delay min_max -digits 3
  set paths [sta::redirect_string_end]
  puts $paths
  set slacks [regexp -all -line {^\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)} $paths]
  if {$slacks < 2} {
    failed "$level $mode $corner: report_checks gave $slacks paths, a setup and a hold path expected"
  } else {
    sta::redirect_string_begin
    report_worst_slack -max
    report_worst_slack -min
    set worst [string map {"\n" ", "} [string trim [sta::redirect_string_end]]]
    pass "$level $mode $corner: report_checks runs, $worst"
  }
}

if {$view ni {abstract liberty timing}} {
  failed "unknown view $view"
}
puts "check-handoff: $view: $failures failures"
exit [expr {$failures > 0}]
