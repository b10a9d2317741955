# Clock pin slew of the final database at the typical corner, where sign-off holds every
# register's and macro's clock pin to 150 ps ('signoff help timing', clocks). The ECO's delay
# buffers once gave three registers of one leaf net, 390 um apart, a 211 ps edge there, and
# only sign-off saw it (run signoff_16). A session of its own, with the typical corner alone.

source flow/lib/common.tcl
source flow/lib/backend.tcl
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.150}]
open_built_stage 6_final.odb typical
read_corner_spef typical $build_dir/6_final.spef

set pins [all_registers -clock_pins]
set over {}
set worst 0.0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "clock slew: no slew at [get_full_name $pin]"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
set channel [open $build_dir/reports/6_final.clock_slew.txt w]
set line [format "clock pin slew at the typical corner: %d pins, worst %.3f ns, limit %.3f ns, %d over" \
  [llength $pins] $worst $limit [llength $over]]
puts $line
puts $channel $line
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  set line [format "  %.3f ns %s" {*}$entry]
  puts $line
  puts $channel $line
}
close $channel
if {[llength $pins] == 0} {
  error "clock slew: no register clock pin found"
}
if {[llength $over] > 0} {
  error "clock slew: [llength $over] clock pins over $limit ns at the typical corner"
}
