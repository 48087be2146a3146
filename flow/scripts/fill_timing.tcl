# ----------------------------------------------------------------------------
# fill_timing.tcl : timing of a level with and without its metal fill
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

set out_dir $::env(BUILD_DIR)/fill
file mkdir $out_dir
define_report_modes $flow(report_modes)

# Without fill
extract_routed $out_dir/$::env(LEVEL)_bare.spef
report_mode_timing fill_bare

# The GDS's metal fill enters the database as the wires of one special net
# tied to ground. Grounded fill couples more than floating fill, so the
# result bounds the fill's effect. The extractor fails on any fill shape
# that touches a wire of another net.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fill_net [odb::dbNet_create $block FILL_METAL]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]

set channel [open $::env(FILL_BOXES)]
set shapes 0
while {[gets $channel line] >= 0} {
    lassign $line layer_name x y ax ay bx by na nb left bottom right top
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "$::env(FILL_BOXES): no layer $layer_name"
    }
    for {set i 0} {$i < $na} {incr i} {
        for {set j 0} {$j < $nb} {incr j} {
            set ox [expr {$x + $i * $ax + $j * $bx}]
            set oy [expr {$y + $i * $ay + $j * $by}]
            odb::dbSBox_create $fill_wire $layer [expr {$ox + $left}] [expr {$oy + $bottom}] \
                [expr {$ox + $right}] [expr {$oy + $top}] STRIPE
            incr shapes
        }
    }
}
close $channel
if {$shapes == 0} {
    error "$::env(FILL_BOXES) lists no fill"
}
puts "FILL $::env(LEVEL): $shapes metal fill shapes in the database"

extract_routed $out_dir/$::env(LEVEL)_fill.spef
report_mode_timing fill
