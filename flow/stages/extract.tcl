# Parasitics of the routed database

source flow/lib/common.tcl
source flow/lib/backend.tcl
open_built_stage 5_2_route.odb

# Write the SPEF only; the database is not written again in this session, since the
# extraction drops the router's patches from it
extract_corner_parasitics 5_2_route
