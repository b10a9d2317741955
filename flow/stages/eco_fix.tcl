# Hold repair on the ECO's routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl

# Extract the ECO's database, whose last pass timed its repair before the repaired nets were
# routed. Routed, one delay cell's net left an SRAM input 0.016 ns short of hold at the fast
# corner in sign-off (run signoff_20), so the pass below times the routed wires.
set ::env(EXTRACT_STAGE) 5_3_eco
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
unset ::env(EXTRACT_STAGE)

# Run a functional pass at the fast corner, then antenna passes while the route leaves any
set input 5_3_eco.odb
set kind timing
for {set index 0} {$index < 4} {incr index} {
  set output 5_4_fix_$index.odb
  set ::env(ECO_PASS) [list func fast $input $output $kind]
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_PASS)
  set ::env(EXTRACT_STAGE) [file rootname $output]
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
  unset ::env(EXTRACT_STAGE)
  set input $output
  set count_file $build_dir/reports/[file rootname $output].antenna_count
  if {![file exists $count_file]} break
  set channel [open $count_file]
  set antennas [string trim [read $channel]]
  close $channel
  if {$antennas == 0} break
  set kind antennas
}
file copy -force $build_dir/$input $build_dir/5_4_fix.odb
