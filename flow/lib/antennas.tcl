# Antenna repair

# Repair antennas with the kept nets of the RTL's delay cells opened for the diodes, which
# add only their load; the resizer cannot connect a diode to a dont_touch net (ODB-0373)
proc repair_antennas_on_kept_nets {args} {
  set kept [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $kept {
    $net setDoNotTouch 0
  }
  repair_antennas {*}$args
  foreach net $kept {
    $net setDoNotTouch 1
  }
}
