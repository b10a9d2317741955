# Top level timing repair after routing

# Passes: the partitions' clock pins balanced and hold repaired in the functional mode at the
# slow corner (one scan path from the root's lockup latch missed hold there by 0.034 ns in run
# signoff_12), then hold in the functional mode at the fast corner alone, since with the slow
# corner in the same session the divided clk_meas takes the slow corner's latency up to its
# divider at the fast one too, then hold in shift mode, which divides no clock, at every
# corner. Shift hold at the slow corner was left 0.020 ns short on a front-end input by the
# functional pass alone (signoff_7 on sqm_top_route_7). These replace the setup's eco_corners.
set eco_passes {
  {func slow}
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
  set early {}
  if {$::corners eq "slow"} {
    set early [early_partition_pins]
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "ECO: worst hold slack %.3f ns at %s" $hold $::corners]
  if {$hold >= 0.0 && [dict size $early] == 0} {
    puts "ECO: hold is met and the pins are balanced, nothing to repair"
    return
  }
  begin_eco
  if {[dict size $early] > 0} {
    delay_partition_pins $early
  }
  if {$hold < 0.0} {
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 1
    puts [format "ECO: worst hold slack after repair %.3f ns, on the wires as extracted" \
      [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
  end_eco $stage
}

# Bring the partitions' clock pins within the window of the latest one on the extracted wires.
# Balanced on the global route's wires, the pins came out 0.43 ns apart once extracted
# (u_corr2: clk_core 3.089 ns, clk_meas 2.666 ns, run signoff_11), since the global route's
# estimate missed the trunks by 0.05 to 0.48 ns. On the layout of signoff_11 this balance left
# them 0.21 ns apart (runs/sqm_top_pin_balance_trials.rst).
set routed_pin_window 0.06
set routed_pin_step 0.13
set routed_pin_cell sg13g2_buf_1

# Return {pin gap} of each partition clock pin earlier than the window
proc early_partition_pins {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} continue
    foreach clock {clk_core clk_meas} {
      dict set arrivals [$inst getName]/$clock [pin_latency $clock [$inst getName]/$clock]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {pin time} $arrivals {
    puts [format "ECO: %s at %.3f ns on the extracted wires, %.3f ns before the latest" $pin $time [expr {$target - $time}]]
  }
  set early [dict create]
  dict for {pin time} $arrivals {
    if {$target - $time > $::routed_pin_window} {
      dict set early $pin [expr {$target - $time}]
    }
  }
  return $early
}

# Put delay buffers in front of each early pin's last trunk buffer, as many as the gap holds
# steps of one sg13g2_buf_1 there at the slow corner (0.10 to 0.16 ns in run signoff_11). Their
# nets have no extracted parasitics in this session, and the insertion there changes the trunk
# net that a pin may share with another partition, so sign-off measures the result.
proc delay_partition_pins {early} {
  set block [ord::get_db_block]
  unset_dont_touch [get_nets -quiet {*_trunk_*_out *_balance_*_out*}]
  set total 0
  dict for {pin gap} $early {
    lassign [split $pin /] name clock
    set count [expr {max(1, int(round($gap / $::routed_pin_step)))}]
    for {set index 0} {$index < $count} {incr index} {
      foreach iterm [[[[$block findInst $name] findITerm $clock] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set last [$iterm getInst]
        }
      }
      lassign [$last getLocation] x y
      set buffer ${clock}_${name}_balance_extracted_$index
      insert_buffer -buffer_cell $::routed_pin_cell -load_pins [get_pins [$last getName]/A] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.78}]] \
        -buffer_name $buffer -net_name ${buffer}_out
      incr total
    }
    puts [format "ECO: %s gets %d delay buffers for %.3f ns" $pin $count $gap]
  }
  set_dont_touch [get_nets -quiet {*_trunk_*_out *_balance_*_out*}]
  puts "ECO: $total delay buffers in front of the partitions' clock pins"
}
