# Shared flow procedures

source flow/lib/kit.tcl
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/$block_name/setup.tcl
set_thread_count $::env(THREADS)

# Read the technology, cells, macros and hardened blocks, with timing at one corner
proc read_views {{corner slow}} {
  set ::view_corner $corner
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach name $::macro_names {
    read_lef [sram_lef $name]
  }
  foreach name $::hardened_blocks {
    read_lef $::env(BUILD_ROOT)/$name/$name.lef
  }
  read_liberty $::cell_liberty($corner)
  foreach name $::macro_names {
    read_liberty [sram_liberty $name $corner]
  }
  foreach name $::hardened_blocks {
    read_liberty $::env(BUILD_ROOT)/$name/${name}_$corner.lib
  }
}

# Read constraints, and stop on any name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $unmatched] > 0} {
    error "$file: [llength $unmatched] warnings, such as [lindex $unmatched 0]"
  }
}

# Read the functional constraints for the flow, with the scan enable left free so that
# repair buffers its net and shift paths are repaired too
proc read_flow_constraints {} {
  read_constraints $::sdc_files(func)
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::flow_max_transition]} {
    set_max_transition $::flow_max_transition [current_design]
  }
}

# Open a stage's database with the flow's constraints and wire parasitics
proc open_stage {database {corner slow}} {
  read_views $corner
  read_db $::build_dir/$database
  read_flow_constraints
  set_wire_parasitics
}

# Keep the delay cells that the RTL placed for hold and clock balance. The resizer stops
# when it must buffer a net in front of a kept pin, so their input nets are kept too. A kept
# net must not reach other logic, whose repair would have to move its pins (ODB-0372), so
# a buffer feeds the delay cell where its input net has other loads; a block may name a
# stronger one (kept_feed_cell), since repair cannot buffer the kept net behind it.
proc keep_rtl_cells {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [expr {[info exists ::kept_feed_cell] ? $::kept_feed_cell : "sg13g2_buf_1"}]]
  set channel [open $::build_dir/1_synth.kept]
  set cells 0
  set feeds 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    set name [string range $line [expr {[string first / $line] + 1}] end]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
      if {$loads > 1 || [llength [$net getBTerms]] > 0} {
        set feed [odb::dbInst_create $block $buffer_master "kept_feed_$feeds"]
        set feed_net [odb::dbNet_create $block "kept_feed_${feeds}_out"]
        $iterm disconnect
        [$feed findITerm A] connect $net
        [$feed findITerm X] connect $feed_net
        $iterm connect $feed_net
        set net $feed_net
        incr feeds
      }
      $net setDoNotTouch 1
    }
    $inst setDoNotTouch 1
    incr cells
  }
  close $channel
  global_connect
  puts "Kept $cells delay cells that the RTL instantiates, with $feeds buffers feeding them"
}

# Feed a kept delay cell again where its kept input net has gained loads since the floorplan,
# as scan stitching does on a register that drives one. The kept net then carried the scan
# input's long wire, which repair may not buffer: 852 fF and a 4.4 ns edge on a capture register
# of the top (run sqm_top_route_7).
proc feed_kept_cells_again {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [expr {[info exists ::kept_feed_cell] ? $::kept_feed_cell : "sg13g2_buf_1"}]]
  set feeds [llength [lmap inst [$block getInsts] {expr {[string match kept_feed_* [$inst getName]] ? 1 : [continue]}}]]
  set added 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || [string match kept_feed_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![$net isDoNotTouch]} continue
      set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
      if {$loads <= 1 && [llength [$net getBTerms]] == 0} continue
      $net setDoNotTouch 0
      set feed [odb::dbInst_create $block $buffer_master "kept_feed_$feeds"]
      lassign [$inst getLocation] x y
      $feed setLocation $x $y
      $feed setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block "kept_feed_${feeds}_out"]
      $inst setDoNotTouch 0
      $iterm disconnect
      [$feed findITerm A] connect $net
      [$feed findITerm X] connect $feed_net
      $iterm connect $feed_net
      $feed_net setDoNotTouch 1
      $inst setDoNotTouch 1
      incr feeds
      incr added
    }
  }
  global_connect
  puts "Fed $added kept delay cells again, whose input nets had gained loads"
}

# Route on the block's own layers, with room left on the crowded lower ones
proc set_routing_layers_for_block {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::max_routing_layer 0.15
}

# Report setup and hold at the slow corner, worst paths first
proc report_timing_summary {stage} {
  set file $::build_dir/reports/$stage.timing.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $::build_dir/reports/$stage.endpoints.txt
  report_clock_slack $stage
  report_failing_registers $stage
  report_design_area
  report_worst_slack -max
  report_tns
}

# Report worst and total negative slack of each capturing clock, setup and hold, with
# recovery and clock gating checks counted under the clock that captures them
proc report_clock_slack {stage} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path_delay {max min} {
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [$path target_clk]
      if {$clock ne "NULL"} {
        dict set worst [list [get_name $clock] $path_delay] [expr {[$path slack] * 1e9}]
      }
    }
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0] {
      set clock [$path target_clk]
      if {$clock eq "NULL"} continue
      set key [list [get_name $clock] $path_delay]
      set slack [expr {[$path slack] * 1e9}]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
      if {![dict exists $total $key]} {
        dict set total $key 0.0
        dict set failing $key 0
      }
      dict set total $key [expr {[dict get $total $key] + $slack}]
      dict incr failing $key
    }
  }
  set channel [open $::build_dir/reports/$stage.clocks.txt w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line [format "%s clock %-9s" $stage $clock]
    foreach {path_delay label} {max setup min hold} {
      set key [list $clock $path_delay]
      if {![dict exists $worst $key]} {
        append line "  $label none"
      } elseif {![dict exists $total $key]} {
        append line [format "  %s WNS %7.3f TNS %9.2f failing %5d" $label [dict get $worst $key] 0.0 0]
      } else {
        append line [format "  %s WNS %7.3f TNS %9.2f failing %5d" $label [dict get $worst $key] \
          [dict get $total $key] [dict get $failing $key]]
      }
    }
    puts $line
    puts $channel $line
  }
  close $channel
}

# List the failing endpoints of each clock by register, with the worst start point, so that
# logic the flow cannot close stands out
proc report_failing_registers {stage} {
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0] {
    set clock [$path target_clk]
    if {$clock eq "NULL"} continue
    set end [get_full_name [get_property $path endpoint]]
    regsub -all {\\?\[[0-9]+\\?\]} $end {} register
    regsub {(_reg)?/[A-Z_]+$} $register {} register
    set key [list [get_name $clock] $register]
    dict incr count $key
    if {![dict exists $worst $key]} {
      dict set worst $key [list [expr {[$path slack] * 1e9}] [get_full_name [get_property $path startpoint]]]
    }
  }
  set entries {}
  dict for {key value} $worst {
    lappend entries [list [lindex $value 0] {*}$key [dict get $count $key] [lindex $value 1]]
  }
  set channel [open $::build_dir/reports/$stage.failing.txt w]
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry slack clock register endpoints start
    puts $channel [format "%-9s %8.3f %5d  %-60s from %s" $clock $slack $endpoints $register $start]
  }
  close $channel
}

# Return the rebuffer cell that drives an instance's first input, or NULL
proc rebuffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
        return [$other getInst]
      }
    }
    break
  }
  return NULL
}

# Remove chains of buffers that timing repair strung on a side path, which it cannot close
# and which slow the paths through them. An empty list would strip every buffer.
proc remove_rebuffer_chains {min_length} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set members [list $inst]
    set driver [rebuffer_driver $inst]
    while {$driver ne "NULL"} {
      lappend members $driver
      set driver [rebuffer_driver $driver]
    }
    if {[llength $members] >= $min_length} {
      foreach member $members {
        dict set chained [$member getName] 1
      }
    }
  }
  set names [dict keys $chained]
  puts "Removing [llength $names] buffers in rebuffer chains of $min_length or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
