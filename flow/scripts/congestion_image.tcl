# ----------------------------------------------------------------------------
# congestion_image.tcl : routing congestion map of a placed level
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_CONFIG)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The DEF holds no global routes, so the open router routes the placement
# again with the flow's layer adjustments; the map shows its demand
set_routing_layers -signal [join $flow(signal_layers) -]
foreach {layer share} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE)].rpt

set box [[ord::get_db_block] getDieArea]
set longer [expr {max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set ::image_resolution [expr {$longer / 1500.0}]
set ::image_file [file normalize $::env(IMAGE)]
gui::show {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Nets/*" visible false
    save_image -resolution $::image_resolution $::image_file
} false
