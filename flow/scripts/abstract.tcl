# ----------------------------------------------------------------------------
# abstract.tcl : the partition's LEF and a placement timing view
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

# The view's arcs count from the port, not from a board driver
set_drive 0 [all_inputs]

set_routing_layers -signal [join $flow(signal_layers) -]
estimate_parasitics -placement

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -corner $::env(CORNER) -library_name $::env(LEVEL)_$::env(CORNER) \
    $::env(OUT)_$::env(CORNER).lib
