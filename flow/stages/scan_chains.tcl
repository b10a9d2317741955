# Scan chains, stitched by location

source flow/lib/common.tcl
open_stage 3_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Group scan registers by the clock that reaches them in functional mode
set domain_of [dict create]
set domains {}
set ordered_domain [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers {}
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $domain_of $inst]} continue
    dict set domain_of $inst $clock_name
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y]
  }
  puts "Domain $clock_name: [llength $registers] scan registers"

  # Order each domain in bands, alternately west to east and back
  set band [ord::microns_to_dbu 20.0]
  set keyed {}
  foreach register $registers {
    lassign $register inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  dict set ordered_domain $clock_name $ordered
  lappend domains $clock_name
}

# Shift paths are timed in functional mode too, so an asynchronous domain goes in the middle
# of the one that its crossings are bounded with: the chain then never joins it to another
if {![info exists scan_nested_domains]} {
  set scan_nested_domains {}
}
foreach {inner outer} $scan_nested_domains {
  set outer_list [dict get $ordered_domain $outer]
  set middle [expr {[llength $outer_list] / 2}]
  dict set ordered_domain $outer [concat [lrange $outer_list 0 $middle-1] [dict get $ordered_domain $inner] [lrange $outer_list $middle end]]
  set domains [lsearch -all -inline -not -exact $domains $inner]
}
# Registers clocked on a clock's root, ahead of its balance delay and tree, lead the tree by
# the tree's insertion delay: they form a domain of their own, entered from the tree register
# nearest to them and left through a lockup latch
if {[info exists scan_root_clock_pin]} {
  lassign [split $scan_root_clock_pin /] root_inst root_pin
  set root_net [[[$block findInst $root_inst] findITerm $root_pin] getNet]
  set root_clock ""
  dict for {inst clock_name} $domain_of {
    if {[[$inst findITerm CLK] getNet] eq $root_net} {
      set root_clock $clock_name
      break
    }
  }
  if {$root_clock eq ""} {
    error "no scan register is clocked from $scan_root_clock_pin"
  }
  set root_domain ${root_clock}_root
  set root {}
  set tree {}
  foreach inst [dict get $ordered_domain $root_clock] {
    if {[[$inst findITerm CLK] getNet] eq $root_net} {
      lappend root $inst
      dict set domain_of $inst $root_domain
    } else {
      lappend tree $inst
    }
  }
  if {[llength $root] == 0} {
    error "no scan register is clocked from $scan_root_clock_pin"
  }
  lassign [[lindex $root 0] getLocation] root_x root_y
  set nearest 0
  set best -1
  set index 0
  foreach inst $tree {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  # Leave the root domain on no synchronizer's first stage, which would then feed the latch
  set end [expr {[llength $root] - 1}]
  while {$end > 0 && [string match *first_stage* [[lindex $root $end] getName]]} {
    set root [lreplace $root $end-1 $end [lindex $root $end] [lindex $root $end-1]]
    incr end -1
  }
  dict set ordered_domain $root_clock [concat [lrange $tree 0 $nearest] $root [lrange $tree $nearest+1 end]]
  puts "Domain $root_domain: [llength $root] scan registers on $scan_root_clock_pin, after [[lindex $tree $nearest] getName]"
}

# Join the domains end to start; where the block asks for it, each one is turned so that it
# starts nearest to where the one before it ends, and a lockup latch then drives a short wire
set sequence {}
foreach clock_name $domains {
  set members [dict get $ordered_domain $clock_name]
  if {[info exists scan_join_nearest] && $scan_join_nearest && [llength $sequence] > 0 && [llength $members] > 1} {
    lassign [[lindex $sequence end] getLocation] end_x end_y
    lassign [[lindex $members 0] getLocation] x0 y0
    lassign [[lindex $members end] getLocation] x1 y1
    if {abs($x1 - $end_x) + abs($y1 - $end_y) < abs($x0 - $end_x) + abs($y0 - $end_y)} {
      set members [lreverse $members]
    }
  }
  set sequence [concat $sequence $members]
}

# Leave no domain on a synchronizer's first stage where a lockup latch leads into the next: the
# latch would take the stage's output as well (the top's acknowledge synchronizer, sign-off of
# run signoff_14). The nearest earlier register of the domain that is no first stage takes the
# last place instead.
for {set i 0} {$i < [llength $sequence] - 1} {incr i} {
  set from [dict get $domain_of [lindex $sequence $i]]
  set to [dict get $domain_of [lindex $sequence $i+1]]
  if {$to eq $from || $to eq "${from}_root"} continue
  if {![string match *first_stage* [[lindex $sequence $i] getName]]} continue
  for {set k [expr {$i - 1}]} {$k >= 0} {incr k -1} {
    set other [lindex $sequence $k]
    if {[dict get $domain_of $other] ne $from} {
      set k -1
      break
    }
    if {![string match *first_stage* [$other getName]]} break
  }
  if {$k < 0} {
    error "scan chains: domain $from ends on [[lindex $sequence $i] getName], a synchronizer's first stage, with no other register to end on"
  }
  set sequence [linsert [lreplace $sequence $k $k] $i $other]
  puts "Domain $from ends on [$other getName], not on the synchronizer stage [[lindex $sequence $i-1] getName]"
}

# Return the net on an instance's pin, making one if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net on a port, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Connect a pin or port, also to a net that is kept for a delay cell
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Split into chains of equal length; a chain never ends on a synchronizer's first stage
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $total / $scan_chain_count}]
  set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
  set members [lrange $sequence $first $last]
  set end [expr {[llength $members] - 1}]
  while {[string match *first_stage* [[lindex $members $end] getName]]} {
    set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
  }
  lappend chains $members
}

# Stitch each chain; a lockup latch, open while the launching clock is low, joins two trees,
# and leads out of a root domain. Where the block joins domains nearest end to start, the
# latch is placed at the capturing register, so that the wire between the domains falls in
# the first half of the cycle, ahead of the latch.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster [lindex $tie_high_cell 0]]
set lockup_count 0
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set index [expr {$scan_chain_first + $chain}]
  set previous_net [port_net "$scan_in_port\[$index\]"]
  set previous_inst NULL
  set lockups 0
  foreach inst [lindex $chains $chain] {
    # No latch into a root domain from its own tree: the root register captures a cycle
    # after the later tree edge, and a latch would hold the data until that edge had passed
    set from [expr {$previous_inst eq "NULL" ? "" : [dict get $domain_of $previous_inst]}]
    set to [dict get $domain_of $inst]
    if {$previous_inst ne "NULL" && $to ne $from && $to ne "${from}_root"} {
      set name "scan_lockup_$lockup_count"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_release"]
      set latch_net [odb::dbNet_create $block "${name}_out"]
      [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      connect_pin [$latch findITerm D] $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set at [expr {[info exists scan_join_nearest] && $scan_join_nearest ? $inst : $previous_inst}]
      lassign [$at getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockup_count
      incr lockups
    }
    connect_pin [$inst findITerm SCD] $previous_net
    set previous_net [pin_net $inst Q]
    set previous_inst $inst
  }

  # Drive the scan output from the chain's last register
  set bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  connect_pin $bterm $previous_net

  set members [lindex $chains $chain]
  puts $report [format "chain %d: %d registers, %d lockup latches, from %s to %s" \
    $index [llength $members] $lockups [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "Stitched $total scan registers into $scan_chain_count chains with $lockup_count lockup latches"

# Keep the delay cells' inputs apart from the scan wires
feed_kept_cells_again

write_db $build_dir/3_2_scan_chains.odb
