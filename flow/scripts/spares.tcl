# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters for metal-only ECOs
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set prefix $flow(spare_prefix)

# ----------------------------------------------------------------------------
# Spread points: the centres of the module's cells in as many groups as it
# gets clusters, each moved onto the nearest of those cells so that it lies
# in the standard-cell area and never on a macro
# ----------------------------------------------------------------------------

proc module_points {patterns} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern.* [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    return $points
}

proc nearest {points x y} {
    set best {}
    set best_distance inf
    foreach point $points {
        lassign $point px py
        set distance [expr {double($px - $x) ** 2 + double($py - $y) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# Farthest-point seeds from the cell nearest the middle, then rounds of
# k-means, so that the result depends on the placement alone
proc spread_points {points count rounds} {
    set n [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centres [list [nearest $points [expr {$sum_x / $n}] [expr {$sum_y / $n}]]]
    set reach [lrepeat $n inf]
    while {[llength $centres] < $count} {
        lassign [lindex $centres end] cx cy
        set far -1
        set far_distance -1.0
        for {set i 0} {$i < $n} {incr i} {
            lassign [lindex $points $i] x y
            set distance [expr {min([lindex $reach $i], double($x - $cx) ** 2 + double($y - $cy) ** 2)}]
            lset reach $i $distance
            if {$distance > $far_distance} {
                set far_distance $distance
                set far $i
            }
        }
        lappend centres [lindex $points $far]
    }

    for {set round 0} {$round < $rounds} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $k
                }
            }
            lassign [lindex $sums $best] sx sy members
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$members + 1}]]
        }
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $sums $k] sx sy members
            if {$members > 0} {
                lset centres $k [list [expr {round($sx / $members)}] [expr {round($sy / $members)}]]
            }
        }
    }
    return [lmap centre $centres {nearest $points {*}$centre}]
}

# The row under a point, or the nearest row that spans its x
proc row_at {x y} {
    set best "NULL"
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set distance [expr {abs($y - [$box yMin])}]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $row
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# A cluster's cells stand side by side in one row around its point, each tie
# cell ahead of the inputs that it holds. Every input is tied low, which also
# holds the flip-flop in reset with its clock low. The detailed placement that
# follows makes the rows legal.
set tie_master [$db findMaster $flow(spare_tie)]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set cluster 0
set report [open $::env(REPORTS)/spares.rpt w]
foreach {region patterns count} $flow(spare_regions) {
    set points [module_points $patterns]
    if {[llength $points] < $count} {
        error "flow(spare_regions): $region has [llength $points] cells for $count clusters"
    }
    foreach point [spread_points $points $count $flow(spare_rounds)] {
        set name [format "%s_%02d" $prefix $cluster]
        set cells {}
        set ties 0
        set loads $flow(spare_tie_loads)
        foreach {master_name copies} $flow(spare_cluster) {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "flow(spare_cluster): no cell $master_name"
            }
            for {set i 0} {$i < $copies} {incr i} {
                set inst [odb::dbInst_create $block $master "${name}_[string map {sg13g2_ {}} $master_name]_$i"]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {$loads == $flow(spare_tie_loads)} {
                        set tie [odb::dbInst_create $block $tie_master "${name}_tie_$ties"]
                        set tie_net [odb::dbNet_create $block "${name}_low_$ties"]
                        [$tie findITerm $tie_output] connect $tie_net
                        $tie setDoNotTouch 1
                        lappend cells $tie
                        incr ties
                        set loads 0
                    }
                    [$inst findITerm [$mterm getName]] connect $tie_net
                    incr loads
                }

                # Gates and tie cells are kept from the repairs by dont_touch.
                # The flip-flop is left free, since a dont_touch flip-flop
                # stops the clock tree builder.
                if {[$master findMTerm CLK] eq "NULL"} {
                    $inst setDoNotTouch 1
                }
                lappend cells $inst
            }
        }

        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        lassign $point x y
        set row [row_at $x $y]
        if {$row eq "NULL"} {
            error "no row spans x [expr {$x / double($dbu)}] um for $name"
        }
        set x [expr {max([[$row getBBox] xMin], $x - $width / 2)}]
        set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site_width}]
        set y [[$row getBBox] yMin]
        set start $x
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        set line [format "SPARE %s %s: %d cells and %d tie cells at (%.1f, %.1f) um" $name $region \
                      [expr {[llength $cells] - $ties}] $ties [expr {$start / double($dbu)}] [expr {$y / double($dbu)}]]
        puts $report $line
        puts $line
        incr cluster
    }
}

set spares 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr spares
    }
}
set line "SPARE $::env(LEVEL): $cluster clusters, $spares spare cells"
puts $report $line
puts $line
close $report

write_checkpoint_files
