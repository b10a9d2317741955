# Timing repair on the routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl
source flow/lib/antennas.tcl
source flow/lib/eco_route.tcl

# The block's repair: flow/BLOCK/eco.tcl, where it exists, defines eco_repair, which works on
# the open database and routes its changes incrementally (begin_eco and end_eco), and may name
# the passes (eco_passes)
if {[file exists flow/$block_name/eco.tcl]} {
  source flow/$block_name/eco.tcl
}

# Passes of the ECO, each a mode, the corners loaded together and optionally a step that the
# block's eco_repair reads (eco_step), run one after the other in
# sessions of their own on the database that the last one wrote. A block may name them
# (eco_passes); by default one functional pass at the block's eco_corners, or at the slow
# and fast corners. A block with a divided clock repairs its functional mode at the fast
# corner alone, since with the slow corner in the same session the divided clock takes the
# slow corner's latency up to its divider at the fast one too; a mode without a divided clock
# can load every corner.
if {![info exists eco_passes]} {
  set eco_passes [list [list func [expr {[info exists eco_corners] ? $eco_corners : {slow fast}}]]]
}

# Open a pass: its input database at its corners, with its wires' parasitics, each corner
# with its wire capacitance: the extraction stage's for the first pass, and for each later one
# the extraction of the database that the pass before it wrote, made in a session of its own.
# Extracting in the pass's own session would drop the router's patches, and an ECO routed on
# top of that stopped with DRT-1010. Read with the routed stage's parasitics instead, a pass
# timed the nets that an earlier pass had changed as they were before it, and new nets without
# wires: after the top's pin balance had split four clock trunks, the fast pass read +0.023 ns
# of hold where sign-off measured -0.017 ns into a history SRAM's address (run signoff_13).
proc open_eco_pass {database mode corners} {
  if {$mode eq "func"} {
    open_built_stage $database $corners
  } else {
    # The mode's constraints alone: open_built_stage reads the functional ones first, and an
    # input delay with a reference pin cannot be replaced by the mode's (the top's shift pass
    # stopped on scan_in[19] in the first build of commit 38360d6)
    read_clock_settings
    read_corner_views $corners
    read_db $::build_dir/$database
    set ::clock_tree_built 1
    read_constraints $::sdc_files($mode)
    set_wire_parasitics
    set_clock_wire_parasitics
    set_backend_routing_layers
    set_dont_use $::repair_dont_use_cells
  }
  set parasitics [expr {$database eq "5_2_route.odb" ? "5_2_route.spef" : "[file rootname $database].spef"}]
  if {![file exists $::build_dir/$parasitics]} {
    error "ECO pass: no parasitics $parasitics for $database"
  }
  foreach corner $::corners {
    read_corner_spef $corner $::build_dir/$parasitics
  }
}

# One pass: report, repair with the block's eco_repair, and write the pass's database, which
# is its input as it was where nothing was repaired
proc run_eco_pass {mode corners input output {kind timing} {step ""}} {
  set ::eco_step $step
  open_eco_pass $input $mode $corners
  puts "ECO pass: $mode at $corners on $input ($kind)"
  set stage [file rootname $output]
  file delete $::build_dir/reports/$stage.antenna_count
  if {$kind eq "antennas"} {
    repair_routed_antennas $stage
    write_eco_pass $output
    return
  }
  report_clock_trees $stage.before
  report_corner_slack $stage.before
  report_timing_summary $stage.before
  if {[info procs eco_repair] ne ""} {
    eco_repair $stage
  }
  if {[info exists ::eco_record]} {
    write_eco_pass $output
  } else {
    file copy -force $::build_dir/$input $::build_dir/$output
  }
}

# Write a pass's database: the open one, or the one that the route of its left violations
# wrote in a session of its own (eco_result)
proc write_eco_pass {output} {
  if {[info exists ::eco_result]} {
    puts "ECO pass: the database of $::eco_result"
    file copy -force $::eco_result $::build_dir/$output
  } else {
    write_db $::build_dir/$output
  }
}

if {[info exists ::env(ECO_PASS)]} {
  run_eco_pass {*}$::env(ECO_PASS)
} else {
  # Each repair that leaves antennas is followed by up to three antenna passes
  set input 5_2_route.odb
  set index 0
  foreach pass $eco_passes {
    lassign $pass mode corners step
    set kind timing
    set rounds 0
    while {1} {
      set output 5_3_eco_$index.odb
      set ::env(ECO_PASS) [list $mode $corners $input $output $kind $step]
      exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/eco.tcl >@ stdout 2>@ stderr
      unset ::env(ECO_PASS)
      # Extract the pass's output for the pass that follows
      set ::env(EXTRACT_STAGE) [file rootname $output]
      exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
      unset ::env(EXTRACT_STAGE)
      set input $output
      incr index
      set count_file $build_dir/reports/5_3_eco_[expr {$index - 1}].antenna_count
      if {![file exists $count_file]} break
      set channel [open $count_file]
      set antennas [string trim [read $channel]]
      close $channel
      if {$antennas == 0 || $rounds == 3} break
      set kind antennas
      incr rounds
    }
  }
  file copy -force $build_dir/$input $build_dir/5_3_eco.odb
}
