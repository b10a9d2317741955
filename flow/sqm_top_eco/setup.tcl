# Top level ECO settings

# The top's settings, with the sources of the changed copy that the ECO's patches made
set eco_source_dir [file normalize $::env(BUILD_ROOT)/eco/src]
if {![file isdirectory $eco_source_dir/rtl]} {
  error "ECO setup: no patched sources in $eco_source_dir"
}
set eco_flow_dir [pwd]
cd $eco_source_dir
source $eco_flow_dir/flow/sqm_top/setup.tcl
cd $eco_flow_dir
set rtl_files [lmap file $rtl_files {file join $eco_source_dir $file}]

# Release database and netlist that the ECO changes; ECO_START names another routed stage of
# the release, such as 5_2_route
set eco_release_dir $::env(BUILD_ROOT)/sqm_top
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_final"}]

# Random patterns for the signatures that match new nets to the database's, in words of 64 bits.
# With 4,096 patterns the STATUS read of ALARM_SEEN, a 10-bit address decode with the command
# state and the new flag, was never hit, and read_data[11] was not seen to change; with 65,536 it
# is hit 24 times. A false match would be caught by the equivalence proof at sign-off.
set eco_pattern_words 1024
set eco_pattern_seed 2026

# Inputs that the scan chains drive in the database alone, left out of the comparisons
set eco_ignored_sinks {{^port:scan_out\[}}

# Logic that the ECO places goes within this reach of its cone's registers, in um
set eco_place_reach 60.0

# Clock leaves for a new register: at most this many sinks after the new one (the Liberty
# fanout limit), and within this reach, in um
set eco_clock_leaf_fanout 8
set eco_clock_leaf_reach 150.0

# Passes after the change, each in a session of its own on the extraction of the one before:
# setup and hold in the functional mode at the slow corner, hold at the fast corner alone (the
# divided clocks would take the slow corner's latency there too), and shift hold at both corners
set eco_passes {
  {func slow}
  {func fast}
  {shift {slow fast}}
}

# Hold margin of the passes on the extracted wires, as in the release's ECO
set eco_hold_margin 0.03
