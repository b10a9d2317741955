# Abstract of a hardened block

source flow/lib/common.tcl
set corner $::env(ABSTRACT_CORNER)
open_stage $::env(ABSTRACT_SOURCE) $corner

# Outline, pins and obstructions for the level above
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/$design_name.lef
}

# Timing view at one corner, from the functional constraints; one session for each corner,
# since a session with several gives every view the slow clock to output
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $build_dir/${design_name}_$corner.lib
