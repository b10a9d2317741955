# Correlator partition timing repair after routing

# Margins over this flow's extraction. Sign-off reads the slow corner with 1.12 times the
# extracted capacitance, and its clk_meas setup slack came out 0.36 ns below the flow's on the
# same layout (run sqm_corr_route_2); an SRAM output passed its 64 fF limit there by 8%.
set eco_setup_margin 0.45
set eco_electrical_margin 15

# Drivers slower than this on a path within the margin get a buffer of their own
set eco_slew_limit 0.5
set eco_buffer_cell sg13g2_buf_4

# Put a buffer at the output of each slow driver on the paths within the setup margin, so
# that a small gate no longer drives a long routed wire. repair_timing's own buffering needs
# placement parasitics and gives up on extracted ones (RSZ-0075).
proc buffer_slow_drivers {} {
  set buffered [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::eco_setup_margin -corner slow]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      if {[get_property $pin slew_max] < $::eco_slew_limit} continue
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {[dict exists $buffered $name] || [[sta::sta_to_db_net $net] isDoNotTouch]} continue

      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} continue
      lassign [$inst getLocation] x y
      set index [dict size $buffered]
      insert_buffer -buffer_cell $::eco_buffer_cell -net $name \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_buffer_$index -net_name eco_net_$index
      dict set buffered $name 1
    }
  }
  puts "ECO: [llength $paths] paths within the margin, [dict size $buffered] slow drivers buffered"
}

# Buffer the slow drivers, then repair capacitance, slew and setup on the extracted wires
# and hold, and route the changed nets again. Buffer removal stays off, since it crashes the
# incremental router.
proc eco_repair {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]

  begin_eco
  buffer_slow_drivers
  repair_design -slew_margin $::eco_electrical_margin -cap_margin $::eco_electrical_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_hold
  report_corner_slack 5_3_eco_placed
  end_eco 5_3_eco
}
