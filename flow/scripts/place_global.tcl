# ----------------------------------------------------------------------------
# place_global.tcl : first global placement and its timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set_routing_layers -signal [join $flow(signal_layers) -]

# Routing room beside the ends of each SRAM's pin edge, where its buses turn
# round the macro's corner into the channels: no cells there
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
lassign $flow(corner_room) reach depth
set halo  [expr {round($flow(macro_halo) * $dbu)}]
set reach [expr {round($reach * $dbu)}]
set depth [expr {round($depth * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set edge [$box yMax]
    } else {
        set edge [$box yMin]
    }
    foreach {x1 x2} [list [expr {[$box xMin] - $halo - $reach}] [expr {[$box xMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $reach}]] {
        set x1 [expr {max($x1, [$core xMin])}]
        set x2 [expr {min($x2, [$core xMax])}]
        if {$x2 - $x1 < $dbu} {
            continue
        }
        set blockage [odb::dbBlockage_create $block $x1 [expr {$edge - $depth}] $x2 [expr {$edge + $depth}]]
        $blockage setSoft
    }
}

global_placement -timing_driven -density $flow(place_density) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage_timing place_global

write_checkpoint_files
