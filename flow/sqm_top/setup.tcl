# Top level settings

set design_name sqm_top

# Read the package first; the partition is read for its ports and kept as a block
set rtl_files rtl/common/sqm_pkg.sv
foreach file [lsort [concat [glob rtl/common/*.sv] [glob -nocomplain rtl/corr/*.sv] [glob -nocomplain rtl/top/*.sv] [glob -nocomplain rtl/engine/*.sv]]] {
  if {$file ni $rtl_files} {
    lappend rtl_files $file
  }
}

set blackbox_modules {sqm_corr}
set macro_names {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set hardened_blocks {sqm_corr}

set sdc_files(func) constraints/sqm_top/func.sdc
set sdc_files(shift) constraints/sqm_top/shift.sdc

# Fastest clock, for technology mapping
set clock_period_ps 5714

# Signals up to TopMetal1; power on TopMetal2
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set pin_layers {Metal3 Metal4}
set supply_pin_layer TopMetal2

set scan_chain_count 4
set scan_chain_first 16
set scan_in_port scan_in
set scan_out_port scan_out

# Partitions in a row on the south edge with plain channels; the top strip above them. The
# partitions block every signal layer, so the strip carries all of the top's horizontal wiring
# on Metal3 and Metal5: 260 um of strip left global routing with 162,840 of overflow on
# those two layers, spilling over the partitions, and the strip's height is now set by its
# wiring, not by its cells
set partition_channel 20.0
set strip_utilization 0.45
set strip_min_height 480.0
set placement_growth 1.06

# Gap at the centre of the north edge for the bus and clock pins; SRAMs side by side keep
# only their two keep-outs apart, so that no short row is left between them
set pin_gap 400.0
set sram_gap 10.0

# Keep-outs around the SRAMs, wider on their pin side
set macro_halo 5.0
set macro_pin_halo 12.0

# Placement
set placement_density 0.60

# Timing repair at placement: setup margin over the ideal clocks, and the length of a chain
# of repair buffers that is taken out again
set setup_margin 0.1
set rebuffer_chain_limit 8

# Targets that the floorplan check holds the placed top to
set pin_sides {fe_* west div_sync west res_* east * north}
set clock_ports {clk_core hclk scan_clk}
set clock_pin_reach 100.0
set macro_rules {
  sqm_corr {{south R0}}
  RM_IHPSG13_1P_256x64_c2_bm_bist {{north R0}}
  RM_IHPSG13_1P_512x32_c2_bm_bist {{north R0}}
}
set max_channel 40.0
set expected_routing_layer TopMetal1
set expected_supply_pin_layer TopMetal2

# Units synthesized apart before flattening; synthesis would otherwise merge the four
# distribution banks into one that drives every partition across the die, and the history
# SRAMs' address registers with the engine's own, which sit far apart
set separate_modules {sqm_sample_bank* sqm_sram_* sqm_phase_adder*}

# Units mapped against a delay target of their own
set delay_modules {sqm_phase_adder*}

# Scan registers of hclk go in the middle of those of clk_meas, with which its crossings are bounded
set scan_nested_domains {hclk clk_meas}

# The dividers, the div_sync root register and the root reset synchronizer are clocked on the
# root of clk_core, one tree insertion delay ahead of its tree: their own scan domain
set scan_root_clock_pin u_clock_reset.u_root_mux.u_mux/X

# Turn each domain's order so that a lockup latch drives a short wire: with the domains
# joined as ordered, one latch's func-mode scan path to clk_smp ran about 2,000 um and
# missed setup by 0.87 ns at placement (run sqm_top_route_1)
set scan_join_nearest 1

# The ECO on the routed top repairs hold at the fast corner alone: with the slow corner in the
# same session, the divided clk_meas takes the slow corner's latency up to its divider at the
# fast one too
set eco_corners {fast}

# Buffers that feed the RTL's delay cells. A sg13g2_buf_1 drove 338 fF of kept net to an
# alignment delay cell at the slow corner, against its 300 fF (run sqm_top_route_5)
set kept_feed_cell sg13g2_buf_4
