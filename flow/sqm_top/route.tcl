# Top level steps before global routing

# Time hold repair on a global route. On placement's estimate the hold passes closed every
# corner, and the global route then left misses of 0.19 ns at the fast corner between clk_meas
# registers and 0.15 ns in shift mode on front end inputs, where routed clock wires moved the
# registers.
set hold_parasitics global_routing

# Add an antenna diode beside a pin on its net
proc add_diode {name net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_cell] $name]
  $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Protect the nets across each partition's edge. The partition's abstract states no antenna
# values, so a long top wire on one of its inputs, or from one of its outputs to a top gate,
# passes check_antennas here and can still break the rule in the layout. A diode goes beside
# each partition input pin and beside each gate that a partition output drives.
proc protect_partition_nets {} {
  set block [ord::get_db_block]
  set pin_diodes 0
  set gate_diodes 0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ni $::hardened_blocks} continue
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      # Clock pins are fed from a trunk buffer beside them, and the trunk nets are kept
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode diode_pin_$pin_diodes $net [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]
        incr pin_diodes
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
          lassign [$gate getLocation] x y
          add_diode diode_gate_$gate_diodes $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
          incr gate_diodes
        }
      }
    }
  }
  puts "Added $pin_diodes diodes at partition input pins and $gate_diodes at gates that partitions drive"
}

# Route the clock nets at the default width and spacing. With the tree builder's double
# spacing on 1,573 clock nets, global routing took the rule off one net at a time to relieve
# congestion and started its rounds again after each (GRT-0273, over 100 times in 20 minutes).
proc clear_clock_rules {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "Took the non-default rule off $count nets"
}

# Leave more of each layer to the router than the partition does: the partitions block Metal2
# to TopMetal1 over four fifths of the die, so every top net runs in the 260 um strip and the
# 20 um channels, and with the partition's adjustments (0.45, 0.35 and 0.1) global routing
# still overflowed after 24 rounds.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-$::max_routing_layer 0.05
}

# Put the diodes in, join them to the supplies and legalize
proc before_global_route {} {
  clear_clock_rules
  set_route_adjustments
  protect_partition_nets
  global_connect
  detailed_placement
  check_placement -verbose
}
