# Correlator partition clock trees

# Route clock wires on Metal3 to Metal5, and estimate them on the horizontal and vertical
# layers that carry most; the kit's own clock estimate is that of Metal2
set clock_routing_layers Metal3-Metal5
set clock_wire_layers {Metal3 Metal4}

# Repair hold to this margin at both corners; the crossings between the trees are where it binds
set hold_margin 0.05

# Hold passes, each in a session of its own: shift mode too, since its input budgets differ from
# the functional ones, and four NCO data inputs missed hold by 0.015 ns at the fast corner in
# shift mode at sign-off of sqm_corr_route_4, which repaired the functional mode alone
set hold_passes {
  {func {slow fast}}
  {shift {slow fast}}
}

# Delay the sinks of both trees that arrive more than 0.15 ns before the 90th percentile of
# their arrivals, a sg13g2_buf_4 a round: clk_core's dump registers and clk_meas registers on
# upper-level buffers came 0.2 to 0.3 ns before the rest. After the tree stage, slow corner,
# placement wires: clk_core 1.765 to 2.061 ns and clk_meas 1.757 to 2.344 ns in the release
# build; with the trim and the SRAM clock buffers at their pins, 1.871 to 2.088 ns and 1.896
# to 2.097 ns, 50 buffers.
set clock_trim {{clk_core clk_meas} 0.9 0.15 sg13g2_buf_4 4}

# Clock gates that move down to the leaves of their branches. The NCO load's 32 clk_core
# gates take their enables from clk_meas registers at the late end of clk_meas's tree, and the
# tree builder put each gate above its own root and leaf buffers: a gate's clock pin came
# 0.61 to 0.79 ns before its enable's register (partition alone, slow corner, run signoff_13),
# past the specification's 0.6 ns for a crossing, and the flat hierarchy missed setup on these
# enables by up to 0.189 ns. Below the leaf buffers, one copy of the gate for each leaf, the
# gate's clock pin comes two buffer levels later while its registers keep their place in the
# tree. A sg13g2_slgcp_1, the kit's only size, drives two registers at most: with eight or
# four, its edge at the slow corner came past the sinks' limit of 0.15 ns (0.26 ns at 39 fF in
# the cell's table), and each register took a buffer of its own, up to 0.4 ns late (tree stages
# on the placement of signoff_13).
set leaf_gate_pattern {u_nco_load.g_slot*u_gate.u_gate}
set leaf_gate_sinks 2
# Two registers share a copy only within this distance, in um: pairs up to 60 um apart still
# took a buffer each (16 registers)
set leaf_gate_span 15

# Return {net sinks} of each net below a clock net, through buffers, that reaches sinks
proc leaf_nets {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      # A dummy load of the tree builder (clkload) drives nothing and is no sink: one under
      # a gated branch stopped the tree stage on the first build of commit b1177c6
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

# Split pins into groups of up to size, each the westernmost pin left and its nearest
# neighbours within span database units of it
proc nearest_groups {iterms size span} {
  set left {}
  foreach iterm $iterms {
    lappend left [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set groups {}
  while {[llength $left] > 0} {
    set left [lsort -integer -index 1 $left]
    lassign [lindex $left 0] seed x0 y0
    set rest [lrange $left 1 end]
    set rest [lsort -command [list apply {{x0 y0 a b} {
      expr {(abs([lindex $a 1] - $x0) + abs([lindex $a 2] - $y0)) - (abs([lindex $b 1] - $x0) + abs([lindex $b 2] - $y0))}
    }} $x0 $y0] $rest]
    set group [list $seed]
    set taken 0
    foreach entry [lrange $rest 0 [expr {$size - 2}]] {
      if {abs([lindex $entry 1] - $x0) + abs([lindex $entry 2] - $y0) > $span} break
      lappend group [lindex $entry 0]
      incr taken
    }
    lappend groups $group
    set left [lrange $rest $taken end]
  }
  return $groups
}

# Replace each clock gate that matches the pattern by copies on every leaf of its branch, each
# for up to leaf_gate_sinks registers of the leaf within leaf_gate_span of each other: the
# branch's buffers then carry the free clock from the gate's clock net, and each copy, beside
# its registers, gates them alone. The copies share the gate's enable and scan enable.
proc push_gates_to_leaves {pattern} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match $pattern [$gate getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set source [[$gate findITerm CLK] getNet]
    if {$gated eq "NULL" || $source eq "NULL"} continue
    set leaves [leaf_nets $gated]
    if {[llength $leaves] == 1 && [lindex $leaves 0 0] eq $gated} continue
    set inputs {}
    foreach iterm [$gate getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend inputs $name [$iterm getNet]
      }
    }
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    set groups {}
    foreach leaf $leaves {
      lassign $leaf net sinks
      if {$net eq $gated} {
        set net $source
      }
      foreach members [nearest_groups $sinks $::leaf_gate_sinks [ord::microns_to_dbu $::leaf_gate_span]] {
        lappend groups [list $net $members]
      }
    }
    set index 0
    foreach group $groups {
      lassign $group net sinks
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf_$index]
      foreach {name input} $inputs {
        [$copy findITerm $name] connect $input
      }
      [$copy findITerm CLK] connect $net
      set output [odb::dbNet_create $block [$gated getName]_leaf_$index]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
    odb::dbInst_destroy $gate
    if {[llength [$gated getITerms]] == 0} {
      odb::dbNet_destroy $gated
    }
    incr gates
  }
  puts "Moved $gates clock gates to the leaves of their branches: $copies gates"
}

# Build the clk_core and clk_meas trees from the pins at the centre of the north edge, balance
# their gated branches, then pad the clk_meas root until both trees reach their sinks together
# Drive the clock pins as the top drives them while the trees are built, balanced and trimmed:
# by the trunk's sg13g2_buf_16. The constraints' sg13g2_buf_4, which the specification sets
# for every input, puts 0.10 ns into the clk_core pin's 85 fF and 0.01 ns into clk_meas's 7 fF,
# a delay that the top counts in its own trunk, and trees balanced with it came out that much
# apart in the hierarchy (run signoff_13). The tree stage reads the constraints again before
# its timing repair.
proc clock_tree_drivers {} {
  set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports {clk_core clk_meas}]
}

proc build_clock_trees {} {
  clock_tree_drivers

  # Give each leaf eight sinks at most, since the kit's fanout limit of 8 holds on clocks too.
  # A buffer every 250 um of trunk, not every 100: on the placement of sqm_corr_route_3 the
  # clk_core tree then came to a mean insertion of 1.92 ns, not 2.25, and a skew of 0.38 ns,
  # not 0.65, at the slow corner before repair, with every edge within the slew limit.
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -balance_levels -repair_clock_nets

  # Move the NCO load's clock gates down to the leaves of their branches
  push_gates_to_leaves $::leaf_gate_pattern

  # Split clock nets over the kit's fanout limit: with a buffer every 250 um the tree builder
  # left 16 loads on the first buffer of ten gated branches (sign-off of sqm_corr_route_4)
  split_clock_fanout 8

  # Balance the gated branches of each tree to about one buffer's delay
  balance_clock_branches clk_core sg13g2_buf_8 0.10 6
  balance_clock_branches clk_meas sg13g2_buf_8 0.10 6

  # Pad the smaller clk_meas tree at its root
  pad_clock_root clk_meas clk_core sg13g2_buf_4

  # Delay rst_meas_n to its synchronizer: hold repair does not see removal checks, and the
  # reset met removal by -0.004 ns at the typical corner in run sqm_corr_signoff_full_1
  delay_input_port rst_meas_n sg13g2_dlygate4sd3_1
}
