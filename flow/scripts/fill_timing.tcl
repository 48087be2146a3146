# ----------------------------------------------------------------------------
# fill_timing.tcl : timing of a level with and without its metal fill
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl
source $::env(FLOW_DIR)/scripts/fill_net.tcl

set out_dir $::env(BUILD_DIR)/fill
file mkdir $out_dir
define_report_modes $flow(report_modes)

# Without fill
extract_routed $out_dir/$::env(LEVEL)_bare.spef
report_mode_timing fill_bare

# The GDS's metal fill enters the database as one grounded net
lassign [lay_fill_net $::env(FILL_BOXES)] fill_net shapes
puts "FILL $::env(LEVEL): $shapes metal fill shapes in the database"

extract_routed $out_dir/$::env(LEVEL)_fill.spef
report_mode_timing fill
