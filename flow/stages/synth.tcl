# Synthesis

yosys -import
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build_dir $::env(BUILD_DIR)

# Read cells and SRAMs as black boxes
read_liberty -lib -overwrite $cell_liberty(slow)
foreach name $sram_names {
  read_liberty -lib -overwrite [sram_liberty $name slow]
}

# Elaborate, keeping hardened blocks as black boxes
set slang_args [list --top $design_name --keep-hierarchy --ignore-assertions --threads $::env(THREADS)]
foreach name $blackbox_modules {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_name

# Keep repeated units apart until mapping, so that their equal registers are not merged
# into one that drives the whole block
foreach pattern $separate_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Coarse synthesis, flat but for those units
synth -flatten -top $design_name -run :fine

# Mark the delay cells that the RTL instantiates, so that repair leaves them alone
foreach cell $kept_cells {
  setattr -set rtl_delay_cell 1 t:$cell
}

# Map adders to parallel prefix carry chains for speed
synth -top $design_name -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Name registers after the signals they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map registers to the slow Liberty
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty(slow) {*}$dont_use_args
opt
setundef -zero

# Map the units on a one-cycle recurrence against a delay target first. The
# mapping below, which has none, gave the alignment phase adder a ripple carry
# 30 stages deep (9 ns at the slow corner).
if {[info exists delay_modules]} {
  set delay_target_ps [expr {int($clock_period_ps * 0.45)}]
  foreach pattern $delay_modules {
    abc -script "+strash;dch,-f;map,-D,$delay_target_ps;topo;stime,-c;upsize,-c;dnsize,-c" \
      -liberty $cell_liberty(slow) {*}$dont_use_args -D $delay_target_ps $pattern
  }
}

# Map logic for speed; placement buffers the nets, so ABC adds no buffers
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c} \
  -liberty $cell_liberty(slow) {*}$dont_use_args -D $clock_period_ps -constr $constraint_file
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# Flatten the separate units, then record the marked delay cells by their final names
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $build_dir/1_synth.kept select -list a:rtl_delay_cell

# Instantiate hardened blocks without parameters, which their abstracts do not have
foreach name $blackbox_modules {
  set dump_file $build_dir/$name.cells
  tee -q -o $dump_file dump t:$name
  set channel [open $dump_file]
  set parameters {}
  foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend parameters $parameter
  }
  close $channel
  file delete $dump_file
  foreach parameter [lsort -unique $parameters] {
    setparam -unset $parameter t:$name
  }
}

# Report and write
tee -o $build_dir/reports/synth_check.txt check
set liberty_args [list -liberty $cell_liberty(slow)]
foreach name $macro_names {
  lappend liberty_args -liberty [sram_liberty $name slow]
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
