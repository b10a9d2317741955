# GDS by streaming the final DEF

source flow/lib/common.tcl

# Stream the cells, the SRAMs and the hardened blocks' own layouts in with the DEF. The LEFs
# go to KLayout by absolute path: read from a technology file, they count from the DEF's
# folder, and a DEF streamed from elsewhere loses its vias with only a warning.
set lefs [list $tech_lef $cell_lef]
set layouts [list $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend lefs [sram_lef $name]
  lappend layouts $kit_root/sg13g2_sram/gds/$name.gds
}
foreach name $hardened_blocks {
  lappend lefs [file normalize $::env(BUILD_ROOT)/$name/$name.lef]
  lappend layouts [file normalize $::env(BUILD_ROOT)/$name/6_final.gds]
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
exec $::env(PYTHON_EXE) flow/stages/gds.py \
  --design $design_name \
  --def [file normalize $build_dir/6_final.def] \
  --technology $platform/sg13g2.lyt \
  --layer-map $platform/sg13g2.map \
  --lefs {*}$lefs \
  --layouts {*}$layouts \
  --output [file normalize $build_dir/6_final.gds] >@ stdout 2>@ stderr
