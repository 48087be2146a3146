# ----------------------------------------------------------------------------
# fill_net.tcl : metal fill laid as one grounded net
# ----------------------------------------------------------------------------

# Space that fill.py keeps from the wires of each layer, in um
set fill_wire_space {Metal1 0.45 Metal2 0.45 Metal3 0.45 Metal4 0.45 Metal5 0.45 TopMetal1 3.0 TopMetal2 3.0}

# Rectangles to keep fill clear of, by layer and in bins of this size (um)
set fill_bin 20.0

# Lays the boxes that fill.py lists, one tile array a line, as the wires of
# one special net tied to ground, and returns the net with the number of
# shapes laid and left out. Grounded fill couples more than floating fill, so
# timing with it bounds the fill's effect. The extractor fails on any fill
# shape that touches a wire of another net: a box nearer than the fill's own
# space to a rectangle of CLEAR (a dict from layer name to rectangles in
# database units) is left out.
proc lay_fill_net {file {clear {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {int($::fill_bin * $dbu)}]

    # Kept-clear rectangles, grown by the space and sorted into bins
    set bins [dict create]
    dict for {layer_name rects} $clear {
        if {![dict exists $::fill_wire_space $layer_name]} {
            continue
        }
        set space [expr {int([dict get $::fill_wire_space $layer_name] * $dbu)}]
        foreach rect $rects {
            lassign $rect xl yl xh yh
            set grown [list [expr {$xl - $space}] [expr {$yl - $space}] [expr {$xh + $space}] [expr {$yh + $space}]]
            lassign $grown gxl gyl gxh gyh
            for {set bx [expr {$gxl / $bin}]} {$bx <= $gxh / $bin} {incr bx} {
                for {set by [expr {$gyl / $bin}]} {$by <= $gyh / $bin} {incr by} {
                    dict lappend bins $layer_name,$bx,$by $grown
                }
            }
        }
    }

    set fill_net [odb::dbNet_create $block FILL_METAL]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]

    set channel [open $file]
    set shapes 0
    set dropped 0
    while {[gets $channel line] >= 0} {
        lassign $line layer_name x y ax ay bx by na nb left bottom right top
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$file: no layer $layer_name"
        }

        # Arrays that reach no bin of kept-clear rectangles are laid whole
        set check 0
        if {[dict size $bins] > 0} {
            set xs [list [expr {$x + $left}] [expr {$x + ($na - 1) * $ax + $left}] [expr {$x + ($nb - 1) * $bx + $left}] \
                        [expr {$x + ($na - 1) * $ax + ($nb - 1) * $bx + $left}]]
            set ys [list [expr {$y + $bottom}] [expr {$y + ($na - 1) * $ay + $bottom}] [expr {$y + ($nb - 1) * $by + $bottom}] \
                        [expr {$y + ($na - 1) * $ay + ($nb - 1) * $by + $bottom}]]
            set xl [tcl::mathfunc::min {*}$xs]
            set yl [tcl::mathfunc::min {*}$ys]
            set xh [expr {[tcl::mathfunc::max {*}$xs] + $right - $left}]
            set yh [expr {[tcl::mathfunc::max {*}$ys] + $top - $bottom}]
            for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin && !$check} {incr i} {
                for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
                    if {[dict exists $bins $layer_name,$i,$j]} {
                        set check 1
                        break
                    }
                }
            }
        }

        for {set i 0} {$i < $na} {incr i} {
            for {set j 0} {$j < $nb} {incr j} {
                set ox [expr {$x + $i * $ax + $j * $bx}]
                set oy [expr {$y + $i * $ay + $j * $by}]
                set sxl [expr {$ox + $left}]
                set syl [expr {$oy + $bottom}]
                set sxh [expr {$ox + $right}]
                set syh [expr {$oy + $top}]
                if {$check && [fill_box_blocked $bins $bin $layer_name $sxl $syl $sxh $syh]} {
                    incr dropped
                    continue
                }
                odb::dbSBox_create $fill_wire $layer $sxl $syl $sxh $syh STRIPE
                incr shapes
            }
        }
    }
    close $channel
    if {$shapes == 0} {
        odb::dbNet_destroy $fill_net
        error "$file lists no fill"
    }
    return [list $fill_net $shapes $dropped]
}

proc fill_box_blocked {bins bin layer_name xl yl xh yh} {
    for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
        for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
            if {![dict exists $bins $layer_name,$i,$j]} {
                continue
            }
            foreach rect [dict get $bins $layer_name,$i,$j] {
                lassign $rect rxl ryl rxh ryh
                if {$xl < $rxh && $xh > $rxl && $yl < $ryh && $yh > $ryl} {
                    return 1
                }
            }
        }
    }
    return 0
}
