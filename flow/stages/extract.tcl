# Parasitics of a routed database: the routed stage's, or the one that EXTRACT_STAGE names
# (an ECO pass's output, extracted before the next pass reads it)

source flow/lib/common.tcl
source flow/lib/backend.tcl
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
open_built_stage $stage.odb

# Write the SPEF only; the database is not written again in this session, since the
# extraction drops the router's patches from it
extract_corner_parasitics $stage
