# ----------------------------------------------------------------------------
# place_detail.tcl : buffering, legal placement and its timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set_routing_layers -signal [join $flow(signal_layers) -]
estimate_parasitics -placement

# Slew, capacitance and fan-out, the scan enable's tree among them
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place_detail
report_design_area

write_checkpoint_files
