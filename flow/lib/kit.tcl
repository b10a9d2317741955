# IHP SG13G2 kit files

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_liberty(slow) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_liberty(fast) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_liberty(typical) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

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

# Delay cells that the RTL instantiates for hold and clock balance; repair would take
# them for buffers
set kept_cells {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd3_1
}

set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set site_name CoreSite

# Wire resistance and capacitance per um for estimates before extraction
proc set_wire_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
}
