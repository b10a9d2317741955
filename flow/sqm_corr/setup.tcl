# Correlator partition settings

set design_name sqm_corr

# Read the package first, then the shared wrappers and the partition
set rtl_files rtl/common/sqm_pkg.sv
foreach file [lsort [concat [glob rtl/common/*.sv] [glob -nocomplain rtl/corr/*.sv]]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}

set blackbox_modules {}
set macro_names {RM_IHPSG13_1P_64x64_c2_bm_bist}
set hardened_blocks {}

set sdc_files(func) constraints/sqm_corr/func.sdc
set sdc_files(shift) constraints/sqm_corr/shift.sdc

# Fastest clock, for technology mapping
set clock_period_ps 5714

# Signals on Metal1 to Metal5; the grid takes Metal5 and TopMetal1
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layers {Metal3 Metal4}
set supply_pin_layer TopMetal1

set scan_chain_count 4
set scan_chain_first 0
set scan_in_port scan_in
set scan_out_port scan_out

# Outline 2:1, long edge east to west, at 56% utilization as placed
set aspect_ratio 2.0
set target_utilization 0.56

# Keep-outs around the SRAMs, wider on their pin side
set macro_halo 5.0
set macro_pin_halo 12.0

# Placement
set placement_density 0.66

# Timing repair at placement: setup margin over the ideal clocks, and the length of a chain
# of repair buffers that is taken out again
set setup_margin 0.1
set rebuffer_chain_limit 8

# Setup margin of the sizing repair on the global routes. Repaired to 0.0 there, the NCO
# words into the shadow registers came out of detailed routing 0.146 ns short at sign-off
# (run sqm_corr_route_3), where the global route had read them as met.
set route_setup_margin 0.1

# Edges the flow's electrical repair allows on data nets, below the Liberty's 2.5 ns. Weak gates
# on long wires, with edges of 1.6 to 1.8 ns, set the routed setup miss of the read port in run
# sqm_corr_route_4; from its placement, a limit of 1.0 ns took setup on the global routes from
# -0.272 to -0.133 ns (clk_core) and from -0.394 to +0.182 ns (clk_meas).
set flow_max_transition 1.0

# Repair hold on the global routes too: the sizing there took the trial above to -0.185 ns of
# hold at the fast corner, and routed hold misses otherwise fall to the ECO
set route_hold_repair 1

# Targets that the floorplan check holds the placed partition to
set pin_sides {* north}
set clock_ports {clk_core clk_meas}
set clock_pin_reach 100.0
set macro_rules {RM_IHPSG13_1P_64x64_c2_bm_bist {{south MX} {north R0}}}
set max_channel 0.0
set expected_routing_layer Metal5
set expected_supply_pin_layer TopMetal1

# Units synthesized apart before flattening
set separate_modules {sqm_corr_channel*}
