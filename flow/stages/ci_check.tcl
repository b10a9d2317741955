# Constraint, macro and supply checks for CI

source flow/lib/common.tcl
read_views
read_db $build_dir/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

# Every name in the constraints matches an object
set sdc $::env(CHECK_SDC)
if {[catch {read_constraints $sdc} message]} {
  lappend failures $message
}
set_wire_parasitics
estimate_parasitics -placement

# Every endpoint is constrained, every register clocked, no loop left uncut
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  lappend failures "check_setup with $sdc: [lindex [split $setup_messages \n] 0]"
}

# Macros lie inside the core, on the manufacturing grid, apart from each other
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Cells are legally placed
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin is on a net, and each supply net is one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] CI checks failed"
}
puts "CI checks passed for $design_name with $sdc"
