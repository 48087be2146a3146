# ----------------------------------------------------------------------------
# floorplan.tcl : outline, pad ring, macros, pins and rows
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  $flow(die_width)
set die_height $flow(die_height)
set margin     $flow(core_margin)
initialize_floorplan -site $flow(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# Each side lists its 20 lead positions in order (south to north on the west
# and east sides, west to east on the north and south sides); "-" is a lead
# without a pad, left to the I/O filler.
if {[info exists flow(pads)]} {
    make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
        -corner_site sg13g2_cornerSite -offset $flow(io_offset)

    set ring_start [expr {$flow(io_offset) + $flow(pad_height)}]
    foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
        set slots [dict get $flow(pads) $side]
        if {$side in {west east}} {
            set length [expr {$die_height - 2 * $ring_start}]
        } else {
            set length [expr {$die_width - 2 * $ring_start}]
        }
        set pitch [expr {$length / [llength $slots]}]
        set index 0
        foreach name $slots {
            if {$name ne "-"} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "pad $name of the $side side is not in the netlist"
                }
                set offset [expr {$ring_start + ($index + 0.5) * $pitch - $flow(pad_width) / 2.0}]
                set offset [expr {round($offset)}]
                place_pad -row $row -location $offset $name
            }
            incr index
        }
    }

    # Every pad of the netlist must have a place
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "PAD_INPUT" || [[$inst getMaster] getType] eq "PAD_OUTPUT"
            || [[$inst getMaster] getType] eq "PAD_POWER" || [[$inst getMaster] getType] eq "PAD"} {
            if {![$inst isPlaced]} {
                error "pad [$inst getName] has no lead position"
            }
        }
    }

    # Pad supplies join the core nets before the ring is made by abutment
    add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
    add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect

    place_corners sg13g2_Corner
    foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
        place_io_fill -row $row {*}$flow(io_fillers)
    }
    connect_by_abutment
    set pads {}
    foreach {side slots} $flow(pads) {
        lappend pads {*}[lsearch -all -inline -not -exact $slots -]
    }
    place_bondpad -bond $flow(bondpad) -offset [list $flow(bondpad_shift) [expr {-$flow(bondpad_size)}]] $pads
    remove_io_rows
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Macros are found by their master and the name of the wrapper instance that
# holds them, wherever that sits in the hierarchy.
proc find_macro {pattern master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $master_name && [string match "*${pattern}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern ($master_name): [llength $found] instances match"
    }
    return [lindex $found 0]
}

# Column heights: fixed spaces, and the rest shared by the lane bands
set fixed 0.0
set bands 0
foreach entry $flow(macros) {
    switch [lindex $entry 0] {
        band    { incr bands }
        space   { set fixed [expr {$fixed + [lindex $entry 1]}] }
        default {
            set master [[ord::get_db] findMaster [lindex $entry 1]]
            set fixed [expr {$fixed + [$master getHeight] / double($dbu)}]
        }
    }
}
set column_top [expr {$core_uy - $flow(column_top_space)}]
set free [expr {$column_top - $core_ly - $flow(column_bottom_space) - $fixed}]
if {$free < 0} {
    error "macro column does not fit the core height: [format %.1f $free] um"
}
set band_height [expr {$bands > 0 ? $free / $bands : 0.0}]

set y $column_top
foreach entry $flow(macros) {
    switch [lindex $entry 0] {
        band    { set y [expr {$y - $band_height}] }
        space   { set y [expr {$y - [lindex $entry 1]}] }
        default {
            lassign $entry pattern master_name orient
            set inst   [find_macro $pattern $master_name]
            set master [$inst getMaster]
            set width  [expr {[$master getWidth] / double($dbu)}]
            set height [expr {[$master getHeight] / double($dbu)}]
            set y [expr {$y - $height}]
            if {$flow(column_side) eq "east"} {
                set x [expr {$core_ux - $flow(column_offset) - $width}]
            } else {
                set x [expr {$core_lx + $flow(column_offset)}]
            }
            set x [expr {round($x / 0.01) * 0.01}]
            set y [expr {round($y / 0.01) * 0.01}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            puts [format "MACRO %-28s %-34s %s at (%.2f, %.2f)" [$inst getName] $master_name $orient $x $y]
        }
    }
}

# Hardened partition of the top
if {[info exists flow(partition)]} {
    lassign $flow(partition) name master_name corner
    set inst [find_macro $name $master_name]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set x [expr {$core_ux - $width}]
    set y $core_ly
    set x [expr {round($x / 0.01) * 0.01}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "PARTITION %s at (%.2f, %.2f)" [$inst getName] $x $y]
}

# Halos: no rows, and so no cells, within flow(macro_halo) of a macro
set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# ----------------------------------------------------------------------------
# Pins of the partition
# ----------------------------------------------------------------------------

if {[info exists flow(pin_sides)]} {
    foreach {side patterns} $flow(pin_sides) {
        set names {}
        foreach pattern $patterns {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]]} {
                    lappend names [$bterm getName]
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region $side
    }
    lassign $flow(pin_layers) horizontal vertical
    place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks
}

report_design_area
write_checkpoint_files
