# ----------------------------------------------------------------------------
# place_detail.tcl : reset trees, buffering, legal placement and setup repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan_lib.tcl
source $::env(FLOW_DIR)/scripts/fanout_tree.tcl

set_routing_layers -signal [join $flow(signal_layers) -]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Timed global placement strings the reset synchronizers' outputs and the
# scan enable, each with thousands of loads, through serial chains of
# rebuffer cells, which miss recovery, and repair_design alone builds chains
# of slew buffers in their place. Every buffer behind such a driver goes,
# and the net gets a balanced tree of the fanout limit, which repair_design
# then only mends for long wires.

# The cells of a tree of buffers and inverters behind a net, and its sinks
# with their parity of inversions
proc tree_walk {net parity cells_name sinks_name} {
    upvar $cells_name cells $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output "NULL"
        if {![$inst isDoNotTouch]} {
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                set next $parity
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set next [expr {1 - $parity}]
            }
        }
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
            lappend sinks [list $iterm $parity]
            continue
        }
        lappend cells $inst
        tree_walk $output $next cells sinks
    }
}

# Every sink moves to the root net, those behind an odd number of inverters
# behind one inverter, and the tree's cells go
proc flatten_tree {root} {
    set cells {}
    set sinks {}
    tree_walk $root 0 cells sinks
    if {[llength $cells] == 0} {
        return 0
    }
    set block [ord::get_db_block]
    set inverted "NULL"
    foreach sink $sinks {
        lassign $sink iterm parity
        if {$parity && $inverted eq "NULL"} {
            set inverted [odb::dbNet_create $block "[$root getName]_inverted"]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] "[$root getName]_inverter"]
            [$inverter findITerm A] connect $root
            [$inverter findITerm Y] connect $inverted
            lassign [[lindex $cells 0] getLocation] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
        $iterm disconnect
        $iterm connect [expr {$parity ? $inverted : $root}]
    }
    foreach inst $cells {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    return [llength $cells]
}

set tree_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $flow(reset_driver) [$inst getName]]} {
        lappend tree_nets [[$inst findITerm X] getNet] reset_tree
    }
}
lappend tree_nets [core_net_of_port $flow(scan_enable)] scan_enable_tree

# test_mode selects every clock and reset mux; repair_design leaves it alone
# under its case analysis, which left its pad driving the whole net
if {[info exists flow(test_mode)]} {
    lappend tree_nets [core_net_of_port $flow(test_mode)] test_mode_tree
}
foreach {net prefix} $tree_nets {
    set removed [flatten_tree $net]
    set loads   [expr {[llength [$net getITerms]] - 1}]
    set levels  [build_fanout_tree $net $flow(tree_fanout) $flow(tree_leaf_cell) $flow(tree_cell) $prefix]
    puts "TREE [$net getName]: $removed cells removed, $loads loads, $levels levels built"
}

# Slew, capacitance and fan-out: the reset trees and the scan enable's tree
# among them
repair_design

detailed_placement
estimate_parasitics -placement

# Deepest tree, in cells from the synchronizer to a register
proc tree_depth {net} {
    set depth 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set depth [expr {max($depth, 1 + [tree_depth [[$inst findITerm X] getNet]])}]
        } elseif {[string match sg13g2_inv_* $master]} {
            set depth [expr {max($depth, 1 + [tree_depth [[$inst findITerm Y] getNet]])}]
        }
    }
    return $depth
}
foreach {net prefix} $tree_nets {
    puts "TREE [$net getName]: depth [tree_depth $net] after repair"
}

# ----------------------------------------------------------------------------
# Setup on ideal clocks
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $flow(place_setup_margin)

# Port buffers and a repair with margins, where the level's settings ask
if {[info exists flow(port_buffers)] && $flow(port_buffers)} {
    source $::env(FLOW_DIR)/scripts/port_buffers.tcl
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place_detail
report_design_area

write_checkpoint_files
