# Hold repair after the clock tree

source flow/lib/common.tcl
source flow/lib/backend.tcl

# Read the block's routing steps, where flow/BLOCK/route.tcl exists
if {[file exists flow/$block_name/route.tcl]} {
  source flow/$block_name/route.tcl
}

# Estimate the wires of the open database from placement, or from a global route where the
# block's routing steps ask for it (hold_parasitics global_routing)
proc estimate_hold_parasitics {} {
  if {![info exists ::hold_parasitics] || $::hold_parasitics ne "global_routing"} {
    estimate_parasitics -placement
    return
  }
  foreach step {clear_clock_rules set_route_adjustments} {
    if {[info procs $step] ne ""} {
      $step
    }
  }
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
}

# Open a database for one pass of hold repair at some corners of a mode. The constraints are
# read on the estimated wires, so that port budgets count from the mean arrival as placed: read
# before any wire, they took a register for the mean that routing then moved, and AHB inputs
# that the repair had passed missed hold by 0.12 ns at the fast corner (run sqm_top_route_3).
proc open_hold_pass {database mode corners} {
  read_clock_settings
  read_corner_views $corners
  read_db $::build_dir/$database
  set_wire_parasitics
  set_clock_wire_parasitics
  set_backend_routing_layers
  set_dont_use $::repair_dont_use_cells
  estimate_parasitics -placement
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    read_flow_constraints
  } else {
    read_constraints $::sdc_files($mode)
  }
  estimate_hold_parasitics
}

# One pass, run by the stage in a session of its own: repair, legalize, write
proc run_hold_pass {mode corners input output} {
  open_hold_pass $input $mode $corners
  puts "Hold pass: $mode at $corners"
  set routed [expr {[info exists ::hold_parasitics] && $::hold_parasitics eq "global_routing"}]
  if {$routed} {
    global_route -start_incremental
  }
  repair_hold
  detailed_placement
  if {$routed} {
    global_route -end_incremental -allow_congestion
  }
  check_placement -verbose
  global_connect
  write_db $::build_dir/$output
}

# Run each pass of the block in a session of its own, each a mode and the corners repaired
# together. By default the functional mode at the fast corner alone where a clock is divided,
# since with the slow corner loaded too a divided clock takes the slow latency up to its
# divider at the fast corner.
proc run_hold_passes {} {
  read_clock_settings
  if {![info exists ::hold_passes]} {
    set ::hold_passes [expr {[has_divided_clocks] ? {{func fast}} : {{func {slow fast}}}}]
  }
  set input 4_1_cts.odb
  set index 0
  foreach pass $::hold_passes {
    lassign $pass mode corners
    set output 4_2_hold_$index.odb
    set ::env(HOLD_PASS) [list $mode $corners $input $output]
    exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/hold.tcl >@ stdout 2>@ stderr
    unset ::env(HOLD_PASS)
    set input $output
    incr index
  }
  return $input
}

if {[info exists ::env(HOLD_PASS)]} {
  run_hold_pass {*}$::env(HOLD_PASS)
} else {
  # Report at the corners of the first pass and write the stage's database
  set repaired [run_hold_passes]
  lassign [lindex $hold_passes 0] mode corners
  open_hold_pass $repaired func $corners
  report_clock_trees 4_cts
  report_corner_slack 4_cts
  report_timing_summary 4_cts
  write_db $build_dir/4_cts.odb
}
