# Top level timing repair after routing

# Passes: hold in the functional mode at the fast corner alone, since with the slow corner in
# the same session the divided clk_meas takes the slow corner's latency up to its divider at
# the fast one too, then hold in shift mode, which divides no clock, at every corner. Shift
# hold at the slow corner was left 0.020 ns short on a front-end input by the functional pass
# alone (signoff_7 on sqm_top_route_7). These replace the setup's eco_corners.
set eco_passes {
  {func fast}
  {shift {slow typical fast}}
}

# Hold margin on the extracted wires, which carry the fast corner's capacitance as at sign-off
set eco_hold_margin 0.03

# Repair hold where routing left it short, at the corners of the pass on the extraction stage's
# parasitics, and route the changed nets again; a routed top that meets hold is left as it is.
# Routing took one functional hold endpoint from +0.057 ns on the global route's wires to
# -0.072 ns at sign-off (scan_in[17], run sqm_top_route_4). On that layout this round put three
# hold buffers, read +0.054 ns and routed clean in about 12 minutes. Setup is not loaded in this
# session; the final stage reports it at the slow corner again.
proc eco_repair {stage} {
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst hold slack %.3f ns at %s" $hold $::corners]
  if {$hold >= 0.0} {
    puts "ECO: hold is met, nothing to repair"
    return
  }
  begin_eco
  repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 1
  puts [format "ECO: worst hold slack after repair %.3f ns, on the wires as extracted" \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
  end_eco $stage
}
