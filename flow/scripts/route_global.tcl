# ----------------------------------------------------------------------------
# route_global.tcl : global routes, repair on their wires, congestion
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set_routing_layers -signal [join $flow(signal_layers) -]

if {[info exists flow(partition)]} {
    source $::env(FLOW_DIR)/scripts/partition_diodes.tcl
    detailed_placement
}

# Capacity kept back on each layer: Metal2 holds the pin access of the cells
# and SRAMs, and crowding it slows detailed routing most
foreach {layer share} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $::env(REPORTS)/route_global.congestion.rpt \
    -congestion_iterations $flow(route_iterations) -verbose
estimate_parasitics -global_routing
report_stage_timing route_global_initial

# Setup, then hold, on the global routes; their routes follow the edits
global_route -start_incremental
repair_timing -setup -setup_margin $flow(route_setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental

# Antennas: diodes where bridges on upper layers cannot cure a net
global_route -start_incremental
repair_antennas $flow(antenna_cell) -ratio_margin $flow(antenna_margin)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing route_global
report_design_area

write_checkpoint_files
