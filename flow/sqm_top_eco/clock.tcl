# Top level ECO clock settings

# The release's trees stand as built; the ECO reads their settings for timing
source flow/sqm_top/clock.tcl
