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

# Build the clk_core and clk_meas trees from the pins at the centre of the north edge, balance
# their gated branches, then pad the clk_meas root until both trees reach their sinks together
proc build_clock_trees {} {
  # Give each leaf eight sinks at most, since the kit's fanout limit of 8 holds on clocks too.
  # A buffer every 250 um of trunk, not every 100: on the placement of sqm_corr_route_3 the
  # clk_core tree then came to a mean insertion of 1.92 ns, not 2.25, and a skew of 0.38 ns,
  # not 0.65, at the slow corner before repair, with every edge within the slew limit.
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -balance_levels -repair_clock_nets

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
