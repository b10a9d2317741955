# Shared flow procedures

source flow/lib/kit.tcl
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/$block_name/setup.tcl
set_thread_count $::env(THREADS)

# Read the technology, cells, macros and hardened blocks, with timing at one corner
proc read_views {{corner slow}} {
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
}

# Open a stage's database with the flow's constraints and wire parasitics
proc open_stage {database {corner slow}} {
  read_views $corner
  read_db $::build_dir/$database
  read_flow_constraints
  set_wire_parasitics
}

# Keep the delay cells that the RTL placed for hold and clock balance. The resizer stops
# when it must buffer a net in front of a kept pin, so their input nets are kept too.
proc keep_rtl_cells {} {
  set channel [open $::build_dir/1_synth.kept]
  set cells 0
  set nets 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    set name [string range $line [expr {[string first / $line] + 1}] end]
    set cell [get_cells $name]
    set_dont_touch $cell
    incr cells
    set input_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {$input_net ne ""} {
      set_dont_touch $input_net
      incr nets
    }
  }
  close $channel
  puts "Kept $cells delay cells that the RTL instantiates, and $nets nets into them"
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
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "$stage: clock $name"
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area
  report_worst_slack -max
  report_tns
}
