# ----------------------------------------------------------------------------
# fanout_tree.tcl : balanced buffer tree for a net of many loads
# ----------------------------------------------------------------------------

# Sinks are {iterm x y}. A group of sinks is cut in two across its longer
# side until each part holds at most the fanout limit, so that every level
# of the tree takes the same number of cells.
proc split_sinks {sinks parts} {
    if {$parts <= 1 || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index  [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set first  [expr {$parts / 2}]
    set half   [expr {round([llength $sorted] * $first / double($parts))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $first] \
                   [split_sinks [lrange $sorted $half end] [expr {$parts - $first}]]]
}

# One buffer at the centre of its sinks, driving them; returns it as a sink
# of the level above
proc tree_buffer {sinks master prefix} {
    set block [ord::get_db_block]
    set name  "${prefix}_$::fanout_tree_count"
    incr ::fanout_tree_count
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $sinks {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $net
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list [$inst findITerm A] $x $y]
}

# Builds the tree level by level from the loads of the net up to its driver
proc build_fanout_tree {net fanout leaf_cell tree_cell prefix} {
    if {![info exists ::fanout_tree_count]} {
        set ::fanout_tree_count 0
    }
    set db [ord::get_db]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    set master [$db findMaster $leaf_cell]
    set levels 0
    while {[llength $sinks] > $fanout} {
        set groups [expr {int(ceil([llength $sinks] / double($fanout)))}]
        set next {}
        foreach group [split_sinks $sinks $groups] {
            lappend next [tree_buffer $group $master $prefix]
        }
        set sinks $next
        set master [$db findMaster $tree_cell]
        incr levels
    }
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    return $levels
}
