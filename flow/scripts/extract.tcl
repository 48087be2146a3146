# ----------------------------------------------------------------------------
# extract.tcl : extracted parasitics and timing by mode and corner
# ----------------------------------------------------------------------------

# Cut layers get the kit's resistance per cut from the technology LEF, since
# setRC.tcl writes a tenth of it into the database for the estimates. The
# values that they had are returned.
proc set_kit_via_resistance {} {
    set channel [open $::env(TECH_LEF)]
    set lef [read $channel]
    close $channel
    set tech [ord::get_db_tech]
    set previous {}
    foreach {- name body} [regexp -all -inline {\nLAYER\s+(\S+)\s+(.*?)\nEND\s+\1} $lef] {
        if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body - ohms]} {
            set layer [$tech findLayer $name]
            lappend previous $layer [$layer getResistance]
            $layer setResistance $ohms
        }
    }
    return $previous
}

# Scenes, each with its mode and corner: the flow's own mode has a scene
# named after each corner, and every other mode one named MODE_CORNER
proc timing_scenes {} {
    set scenes {}
    foreach corner $::corners {
        lappend scenes $corner flow $corner
    }
    set modes {}
    if {[info exists ::clock_tree_built] && [info exists ::flow(hold_modes)]} {
        lappend modes {*}$::flow(hold_modes)
    }
    if {[info exists ::report_modes]} {
        lappend modes {*}$::report_modes
    }
    foreach mode [lsort -unique $modes] {
        foreach corner $::corners {
            lappend scenes ${mode}_$corner $mode $corner
        }
    }
    return $scenes
}

# Sign-off's modes, each read from the constraints in a scene a corner,
# beside the flow's own mode and the hold modes that load.tcl has read
proc define_report_modes {modes} {
    foreach mode $modes {
        if {[info exists ::flow(hold_modes)] && $mode in $::flow(hold_modes)} {
            continue
        }
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC)
        unset ::SIGNOFF_MODE
        set_mode $mode
        set_propagated_clock [all_clocks]
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_[string toupper $corner])
        }
        lappend ::report_modes $mode
    }
    set_mode flow
}

# Extracts the layout, writes SPEF to FILE and reads a copy of it for each
# corner into every scene of that corner, its capacitance scaled by
# flow(rc_scale). Only nets with routed wires are written. The extractor also
# takes the pins of a net's cells for metal, and a bond pad's pin (70 um
# square on six layers, between obstructions of the same size) put 1.6 pF on
# each pad's net, which has no wire. These nets are timed with their pins'
# capacitance alone.
proc extract_routed {file} {
    set previous [set_kit_via_resistance]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {layer ohms} $previous {
        $layer setResistance $ohms
    }

    set routed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend routed [$net getName]
        }
    }
    write_spef -nets $routed $file

    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $text line unit_value unit]} {
        error "$file gives no capacitance unit"
    }
    foreach corner $::corners {
        set scale [dict get $::flow(rc_scale) $corner]
        set corner_file [file rootname $file]_$corner.spef
        set channel [open $corner_file w]
        puts -nonewline $channel [string map [list $line "*C_UNIT [expr {$unit_value * $scale}] $unit"] $text]
        close $channel
    }
    foreach {scene mode corner} [timing_scenes] {
        read_spef -corner $scene [file rootname $file]_$corner.spef
    }
    puts [format "EXTRACT %s: %d routed nets of %d, kit via resistance, capacitance %s" \
              $::env(LEVEL) [llength $routed] [llength [[ord::get_db_block] getNets]] $::flow(rc_scale)]
}

# Setup and hold of every scene, a line each, and their worst paths
proc report_mode_timing {name} {
    set out [open $::env(REPORTS)/$name.timing.rpt w]
    foreach {scene mode corner} [timing_scenes] {
        foreach {side check} {max setup min hold} {
            set line [format "TIMING %s %s %s %s %s: worst slack %.3f ns, TNS %.3f ns" $::env(LEVEL) $name $mode \
                          $corner $check [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
            puts $out $line
            puts $line
        }
    }
    foreach {side count} {max 5 min 3} {
        foreach {scene mode corner} [timing_scenes] {
            with_output_to_variable paths [list report_checks -path_delay $side -scene $scene \
                                               -group_path_count $count -format full_clock_expanded]
            puts $out $paths
        }
    }
    close $out
}
