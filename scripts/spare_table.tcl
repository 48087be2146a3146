# ----------------------------------------------------------------------------
# spare_table.tcl : spare cells of a level, as text and RST
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)
read_db $::env(IN)

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set prefix $flow(spare_prefix)
set status 0

proc fail {text} {
    puts "FAIL spares: $text"
    set ::status 1
}

# ----------------------------------------------------------------------------
# Clusters that the settings ask for, and the cells found
# ----------------------------------------------------------------------------

set cluster_size 0
foreach {master copies} $flow(spare_cluster) {
    incr cluster_size $copies
}
set region_of {}
set cluster 0
foreach {region patterns count} $flow(spare_regions) {
    for {set i 0} {$i < $count} {incr i} {
        lappend region_of $region
        incr cluster
    }
}
set clusters $cluster

set spares [dict create]
set ties   [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${prefix}_(\\d+)_" $name -> index]} {
        continue
    }
    set index [scan $index %d]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict lappend ties $index $inst
    } else {
        dict lappend spares $index $inst
    }
}

# ----------------------------------------------------------------------------
# Checks: every cluster whole and placed, every input on a tie cell, every
# output open, the gates held from the repairs
# ----------------------------------------------------------------------------

set expected [dict create]
foreach {master copies} $flow(spare_cluster) {
    dict set expected $master $copies
}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    if {![dict exists $spares $cluster]} {
        fail "cluster $cluster is missing"
        continue
    }
    set found [dict create]
    foreach inst [dict get $spares $cluster] {
        set master [[$inst getMaster] getName]
        dict incr found $master
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIXED}} {
            fail "[$inst getName] is not placed"
        }
        if {[$inst findITerm CLK] eq "NULL" && ![$inst isDoNotTouch]} {
            fail "[$inst getName] is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    fail "[$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fail "[$inst getName]/$pin is not on a tie cell"
            }
        }
    }
    dict for {master copies} $expected {
        if {![dict exists $found $master] || [dict get $found $master] != $copies} {
            fail "cluster $cluster has [expr {[dict exists $found $master] ? [dict get $found $master] : 0}] of $copies $master"
        }
    }
}
set count [tcl::mathop::+ 0 {*}[lmap {cluster insts} $spares {llength $insts}]]
if {$count != $clusters * $cluster_size} {
    fail "$count spare cells, the settings ask for $clusters clusters of $cluster_size"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    format "%.2f %.2f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]
}

set text [open $::env(TABLE).txt w]
set rst  [open $::env(TABLE).rst w]
puts $text "Spare cells of $::env(LEVEL): $count cells in $clusters clusters"
puts $text "Run: $::env(RUN)"
puts $text ""
puts $text [format "%-24s %-16s %-10s %10s %10s %s" cell master region x_um y_um orient]

set rule [string repeat = 76]
puts $rst ".. $rule"
puts $rst ".. [file tail $::env(TABLE)].rst : spare cells of the chip top"
puts $rst ".. $rule"
puts $rst ".."
puts $rst ".. Written by scripts/spare_table.tcl (make spare-table) from the"
puts $rst ".. run: $::env(RUN)."
puts $rst ".. Edit the script or the layout, not this file."
puts $rst ""
puts $rst "The cells of each cluster, its tie cells included, lie inside the box that"
puts $rst "the table below gives by its lower left corner and its size, in um from the"
puts $rst "die's origin."
puts $rst ""

set cluster_rows {}
set cell_rows {}
dict for {cluster insts} [lsort -integer -stride 2 -index 0 $spares] {
    set all [concat $insts [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}]]
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach inst $all {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin] / $dbu)}]
        set y_min [expr {min($y_min, [$box yMin] / $dbu)}]
        set x_max [expr {max($x_max, [$box xMax] / $dbu)}]
        set y_max [expr {max($y_max, [$box yMax] / $dbu)}]
    }
    set region [expr {$cluster < $clusters ? [lindex $region_of $cluster] : "-"}]
    set tie_names [lsort -dictionary [lmap inst [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}] {$inst getName}]]
    lappend cluster_rows [list [format "%s_%02d" $prefix $cluster] $region [format "%.2f" $x_min] [format "%.2f" $y_min] \
                              [format "%.2f" [expr {$x_max - $x_min}]] [format "%.2f" [expr {$y_max - $y_min}]] \
                              [llength $insts] [llength $tie_names]]
    foreach name [lsort -dictionary [lmap inst $insts {$inst getName}]] {
        set inst [$block findInst $name]
        lassign [location $inst] x y
        puts $text [format "%-24s %-16s %-10s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] $region $x $y [$inst getOrient]]
        lappend cell_rows [list "``[$inst getName]``" [[$inst getMaster] getName] [format "%.2f" $x] [format "%.2f" $y] [$inst getOrient]]
    }
    foreach name $tie_names {
        set inst [$block findInst $name]
        lassign [location $inst] x y
        puts $text [format "%-24s %-16s %-10s %10.2f %10.2f %s" $name [[$inst getMaster] getName] $region $x $y [$inst getOrient]]
    }
}
close $text

# A simple RST table, columns as wide as their longest entry
proc rst_table {channel header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap column $header width $widths {format "%-*s" $width $column}] "  "]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    }
    puts $channel $rule
}

rst_table $rst {Cluster Region "x (um)" "y (um)" "Width (um)" "Height (um)" Spares Ties} $cluster_rows
puts $rst ""
puts $rst "Every spare cell is listed in the table below, with the lower left corner of"
puts $rst "its outline in um. Each input is tied low by a tie cell of its own cluster"
puts $rst "(``${prefix}_NN_tie_K`` on net ``${prefix}_NN_low_K``), and every output is open."
puts $rst ""
rst_table $rst {Cell Master "x (um)" "y (um)" Orientation} $cell_rows
close $rst

if {$status == 0} {
    puts "PASS spares: $count spare cells in $clusters clusters of $cluster_size, all placed, inputs tied, outputs open"
}
puts "tables in $::env(TABLE).txt and $::env(TABLE).rst"
exit $status
