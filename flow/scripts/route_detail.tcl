# ----------------------------------------------------------------------------
# route_detail.tcl : detailed routes and their checks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set_routing_layers -signal [join $flow(signal_layers) -]

detailed_route -output_drc $::env(REPORTS)/route_detail.drc.rpt \
    -droute_time_limit $flow(route_time_limit) -verbose 1
detailed_route -check_only -output_drc $::env(REPORTS)/route_detail.drc.rpt
set channel [open $::env(REPORTS)/route_detail.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set faults [check_wiring]
puts "ROUTE $::env(LEVEL): $markers router markers, $faults wiring faults"

write_checkpoint_files
