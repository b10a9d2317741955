# Layout picture of a level, placed or final

source flow/lib/common.tcl
set stage $::env(PICTURE_STAGE)
set routing [expr {$stage eq "6_final" ? 1 : 0}]

# Write the placement as DEF, or take the final DEF, and draw it with KLayout, which finds
# LEF files from the DEF's folder unless their paths are absolute
set def_file $build_dir/$stage.def
if {$stage eq "3_place"} {
  read_views
  read_db $build_dir/3_place.odb
  write_def $def_file
}
set lef_files [list $tech_lef $cell_lef]
foreach name $macro_names {
  lappend lef_files [sram_lef $name]
}
foreach name $hardened_blocks {
  lappend lef_files [file normalize $::env(BUILD_ROOT)/$name/$name.lef]
}
exec klayout -zz -rd def_file=$def_file -rd png_file=$::env(PICTURE) -rd width=$::env(PICTURE_WIDTH) \
  -rd lef_files=[join $lef_files] -rd routing=$routing -r flow/stages/picture.py >@ stdout 2>@ stderr
