# IHP SG13G2 kit files

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Time the cells with the Liberty that sign-off reads, the flow scripts' platform copy
# (revision 0.1.3). The kit's own files (0.1.4) give each input pin a capacitance range and
# read setup and hold both tighter, by up to 0.138 ns on a partition path.
set cell_liberty_root $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_liberty(slow) $cell_liberty_root/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_liberty(fast) $cell_liberty_root/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_liberty(typical) $cell_liberty_root/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM corners are named apart from the cells' corners
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typical) typ_1p20V_25C

# SRAMs that the wrappers instantiate
set sram_names {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

proc sram_lef {name} {
  return $::kit_root/sg13g2_sram/lef/$name.lef
}

proc sram_liberty {name corner} {
  return $::kit_root/sg13g2_sram/lib/${name}_$::sram_corner($corner).lib
}

# Cells that synthesis and repair must not pick
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_sdfrbp_1
  sg13g2_sdfrbp_2
  sg13g2_sdfrbpq_1
  sg13g2_sdfrbpq_2
  sg13g2_antennanp
}

# Cells that the repairs from placement on must not pick: the list above less the scan
# registers' stronger twin, so that a scan register that drives a long net can be sized up once
# the scan stage has put it in. With both twins kept from repair, a partition register
# (sg13g2_sdfrbpq_1) drove 0.223 pF with a 1.39 ns edge and missed setup by 0.056 ns at
# sign-off, and no stage could size it (run signoff_15).
set repair_dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells sg13g2_sdfrbpq_2]

# Delay cells that the RTL instantiates for hold and clock balance; repair would take
# them for buffers
set kept_cells {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd3_1
}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set site_name CoreSite

# Wire capacitance of each corner against the extraction rules' nominal. Sign-off times the
# slow corner with maximum and the fast corner with minimum RC: its parasitics of the
# partition's routed layout carry 1.12 times the nominal capacitance at the slow corner and
# 0.88 times at the fast one, with the same resistance at every corner (run signoff_2). The
# flow's estimates and extractions take the same factors, so that its repair sees what
# sign-off times: at the nominal capacitance, the partition's routed setup read -0.934 ns in
# the flow and -1.290 ns at sign-off (run sqm_corr_route_2).
array set wire_cap_scale {slow 1.12 typical 1.0 fast 0.88}

# Corners of the session and the flags that address each: a session of several corners
# (read_corner_views) names them, a session of one (read_views) has only its default corner
proc wire_corners {} {
  if {[info exists ::corners]} {
    return [lmap corner $::corners {list $corner -corner $corner}]
  }
  if {[info exists ::view_corner]} {
    return [list [list $::view_corner]]
  }
  error "wire_corners: no corner has been read"
}

# Wire resistance and capacitance per um for estimates before extraction, at each corner
# of the session
proc set_wire_parasitics {} {
  foreach target [wire_corners] {
    set scale $::wire_cap_scale([lindex $target 0])
    set flags [lrange $target 1 end]
    foreach {layer resistance capacitance} {
      Metal1 8.54576E-03 1e-10
      Metal2 2.53519E-03 1.69121E-04
      Metal3 1.54329E-03 1.82832E-04
      Metal4 6.31424E-04 1.66454E-04
      Metal5 6.84051E-04 8.57431E-05
    } {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$flags
    }
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}] {*}$flags
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}] {*}$flags
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance 2.0E-3 {*}$flags
    }
    set_layer_rc -via TopVia1 -resistance 0.4E-3 {*}$flags
    set_layer_rc -via TopVia2 -resistance 0.22E-3 {*}$flags
  }
}
