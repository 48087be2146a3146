# ----------------------------------------------------------------------------
# place_global.tcl : first global placement and its timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set_routing_layers -signal [join $flow(signal_layers) -]
global_placement -timing_driven -density $flow(place_density) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage_timing place_global

write_checkpoint_files
