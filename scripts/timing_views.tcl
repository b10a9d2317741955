# Timing views of both levels

source flow/lib/kit.tcl

# Take a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Sign-off runs that hold each level's final netlist and parasitics, the partition's
# abstract that the top alone is timed with, and the top's constraints by mode
set partition_run [setting PARTITION_RUN build/signoff/sqm_corr.full]
set top_run [setting TOP_RUN build/signoff/sqm_top.full]
set abstract_dir [setting PARTITION_ABSTRACT_DIR build/sqm_corr]
set top_constraints [setting TOP_CONSTRAINTS constraints/sqm_top]
set partition_name sqm_corr
set top_name sqm_top

# Name a corner as sign-off does, after the cells' Liberty file
proc corner_name {corner} {
  if {![info exists ::cell_liberty($corner)]} {
    error "unknown corner $corner"
  }
  regexp {sg13g2_stdcell_(\w+)\.lib$} $::cell_liberty($corner) -> name
  return $name
}

# List the files that a level needs at one corner and mode; flat is the top's netlist with
# the partition's linked into each of its instances
proc level_inputs {level corner mode} {
  set files [list $::cell_liberty($corner)]
  foreach name $::sram_names {
    lappend files [sram_liberty $name $corner]
  }
  set spef parasitics/[corner_name $corner].spef
  switch $level {
    sqm_corr {
      lappend files $::partition_run/layout/final.v $::partition_run/$spef constraints/sqm_corr/$mode.sdc
    }
    sqm_top {
      lappend files $::abstract_dir/${::partition_name}_$corner.lib $::top_run/layout/final.v $::top_run/$spef \
        $::top_constraints/$mode.sdc
    }
    flat {
      lappend files $::partition_run/layout/final.v $::top_run/layout/final.v $::partition_run/$spef \
        $::top_run/$spef $::top_constraints/$mode.sdc
    }
    default {
      error "unknown level $level"
    }
  }
  return $files
}

# Stop on the first missing input, after naming every one
proc require_inputs {files} {
  set missing 0
  foreach file $files {
    if {![file exists $file]} {
      puts "missing input: $file"
      incr missing
    }
  }
  if {$missing > 0} {
    puts "FAIL: $missing inputs missing"
    exit 1
  }
}

# Read parasitics with the divider that the file gives. Sign-off writes another divider
# when the layout's flat names hold a slash.
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Find the partition's instances in the linked top
proc partition_instances {} {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::partition_name} {
      lappend found $cell
    }
  }
  return $found
}

# Apply the partition's timing exceptions of a mode to each of its instances in the flat
# hierarchy. Each "set NAME [get_cells {PATTERNS}]" of the partition's constraints is taken
# with the instance's path in front of every pattern, and each set_multicycle_path between two
# such groups is repeated for the instance. Any other exception, a group that matches no cell
# or a line of another form stops the check.
proc apply_partition_exceptions {instances mode} {
  set file constraints/$::partition_name/$mode.sdc
  set channel [open $file]
  set text [read $channel]
  close $channel
  set groups [dict create]
  foreach {match name patterns} [regexp -all -inline -line {^set (\w+) \[get_cells \{([^\}]*)\}\]\s*$} $text] {
    dict set groups $name $patterns
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay|set_clock_groups|set_disable_timing)\M} $line]} {
      continue
    }
    if {![regexp {^set_multicycle_path (.*) -from \$(\w+) -to \$(\w+)\s*$} $line -> flags from to]
        || ![dict exists $groups $from] || ![dict exists $groups $to]} {
      error "$file: cannot apply to the flat hierarchy: $line"
    }
    foreach instance $instances {
      set path [get_full_name $instance]
      set from_cells [get_cells -quiet [lmap pattern [dict get $groups $from] {string cat $path / $pattern}]]
      set to_cells [get_cells -quiet [lmap pattern [dict get $groups $to] {string cat $path / $pattern}]]
      if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
        error "$file: \$$from or \$$to matches no cell in $path"
      }
      set_multicycle_path {*}$flags -from $from_cells -to $to_cells
      incr count
    }
  }
  puts "Partition exceptions applied in the flat hierarchy: $count"
}

# Load a level at one corner and mode, with clocks propagated and the checks that sign-off
# enables
proc load_level {level corner mode} {
  set files [level_inputs $level $corner $mode]
  require_inputs $files
  set spef parasitics/[corner_name $corner].spef
  puts "Reading $level at the $corner corner in $mode mode"

  # Read the cells and SRAMs, and the partition's abstract for the top alone
  read_liberty $::cell_liberty($corner)
  foreach name $::sram_names {
    read_liberty [sram_liberty $name $corner]
  }
  if {$level eq "sqm_top"} {
    read_liberty $::abstract_dir/${::partition_name}_$corner.lib
  }

  # Link the netlists and read each level's parasitics
  if {$level eq "sqm_corr"} {
    read_verilog $::partition_run/layout/final.v
    link_design $::partition_name
    read_parasitics $::partition_run/$spef
  } else {
    if {$level eq "flat"} {
      read_verilog $::partition_run/layout/final.v
    }
    read_verilog $::top_run/layout/final.v
    link_design $::top_name
    read_parasitics $::top_run/$spef
  }
  if {$level eq "flat"} {
    set instances [partition_instances]
    if {[llength $instances] == 0} {
      error "no instance of $::partition_name in the top's netlist"
    }
    foreach instance $instances {
      read_parasitics $::partition_run/$spef -path [get_full_name $instance]
    }
    puts "Linked [llength $instances] partitions: [lmap instance $instances {get_full_name $instance}]"
  }
  report_parasitic_annotation

  # Read the constraints of the mode with the tree built, and in the flat hierarchy the
  # partition's own exceptions in each of its instances
  set ::clock_tree_built 1
  read_sdc [lindex $files end]
  if {$level eq "flat"} {
    apply_partition_exceptions $instances $mode
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "Timing with [lindex $files end] and propagated clocks [lmap clock [all_clocks] {get_name $clock}]"
}

# Return the clock's latency at a clock pin for one transition there, in ns, or an empty
# string where the clock does not reach.
# A divided clock's latency includes the path through its divider.
proc clock_latency {pin clock {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set latency ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] || $name ne $clock} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  return $latency
}

# Return the transition at a register's clock pin that launches its data, rise by default
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [expr {[[lindex [$edge timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
      break
    }
  }
  $edges finish
  return $active
}
