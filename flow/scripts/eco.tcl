# ----------------------------------------------------------------------------
# eco.tcl : repairs on the extracted final layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl
source $::env(FLOW_DIR)/scripts/fill_net.tcl

set block [ord::get_db_block]
set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir
set_routing_layers -signal [join $flow(signal_layers) -]

# ----------------------------------------------------------------------------
# Reports and limits
# ----------------------------------------------------------------------------

define_report_modes $flow(report_modes)

# The board's load on an output pad is beyond the pad's own Liberty limits,
# and nothing inside the die changes it, so the pad cells' board-side pins are
# not counted and their nets are kept from the repairs. Their core-side pins
# are counted: an input pad's output drives the core's own nets.
proc on_pad_cell {pin_name} {
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    expr {$inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]]
          && [string range $pin_name [expr {[string last / $pin_name] + 1}] end] eq "pad"}
}

# Slew, capacitance and fanout violations: kind, pin and slack
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set found {}
    set kind {}
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line - kind]} {
            continue
        }
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line - pin slack] && ![on_pad_cell $pin]} {
            lappend found [list $kind $pin $slack]
        }
    }
    foreach entry [far_pad_nets] {
        lassign $entry pad net reach
        lappend found [list reach $pad/p2c [format "%.0f um" $reach]]
    }
    return $found
}

# The timer computes no slew on a net that case analysis holds constant in
# every mode, as it holds the ports of flow(case_ports), though sign-off
# judges it. Such a port's core net whose loads lie farther from its pad than
# flow(pad_reach) um is listed, to be driven by a buffer beside the pad.
proc far_pad_nets {} {
    if {![info exists ::flow(pad_reach)] || ![info exists ::flow(case_ports)]} {
        return {}
    }
    set block [ord::get_db_block]
    set found {}
    foreach port $::flow(case_ports) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "flow(case_ports): no port $port"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match PAD* [[$inst getMaster] getType]] || [$block findInst [$inst getName]_drive] ne "NULL"} {
                continue
            }
            set driver [$inst findITerm p2c]
            if {$driver eq "NULL" || [set net [$driver getNet]] eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] - x y
            set reach 0.0
            foreach load [$net getITerms] {
                if {$load eq $driver} {
                    continue
                }
                lassign [$load getAvgXY] - load_x load_y
                set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / 1000.0)}]
            }
            if {$reach > $::flow(pad_reach)} {
                lappend found [list [$inst getName] $net $reach]
            }
        }
    }
    return $found
}

# A buffer beside the pad takes over the net's loads
proc drive_far_pad_nets {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::flow(tree_cell)]
    foreach entry [far_pad_nets] {
        lassign $entry pad net reach
        set driver [[$block findInst $pad] findITerm p2c]
        set inst [odb::dbInst_create $block $master ${pad}_drive]
        set pad_net [odb::dbNet_create $block ${pad}_drive_in]
        $driver disconnect
        $driver connect $pad_net
        [$inst findITerm A] connect $pad_net
        [$inst findITerm X] connect $net
        lassign [$driver getAvgXY] - x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "ECO %s: %s drives %s from beside %s, whose loads reached %.0f um" \
                  $::env(LEVEL) [$inst getName] [$net getName] $pad $reach]
    }
}

# Worst slack over every scene
proc worst_of {side} {
    set worst 1e30
    foreach {scene mode corner} [timing_scenes] {
        set worst [expr {min($worst, [worst_slack $side -scene $scene])}]
    }
    return $worst
}

# Instance masters, by name
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        dict set masters [$inst getName] [$master getName]
    }
    return $masters
}

# Master, place and orientation of every instance but the fillers
proc instance_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# A digest of each routed net's wire, from its encoded path
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set entries [$wire length]
        set digest 0
        for {set i 0} {$i < $entries} {incr i} {
            set digest [expr {($digest * 31 + [$wire getData $i] * 7 + [$wire getOpcode $i]) % 2147483647}]
        }
        dict set signatures [$net getName] [list $entries $digest]
    }
    return $signatures
}

# Routing layers that a master draws its pins and obstructions on
proc master_layers {master} {
    if {[dict exists $::master_layer_cache [$master getName]]} {
        return [dict get $::master_layer_cache [$master getName]]
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set layers {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    dict set ::master_layer_cache [$master getName] [lsort -unique $layers]
    return [lsort -unique $layers]
}
set master_layer_cache [dict create]

# Rectangles by layer of every wire and cell that differs from the final
# layout, on which the trial fill was made
proc changed_shapes {} {
    set block [ord::get_db_block]
    set clear [dict create]
    set ::changed_nets 0
    set ::changed_cells 0

    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    dict for {name signature} [wire_signatures] {
        if {[dict exists $::final_wires $name] && [dict get $::final_wires $name] eq $signature} {
            continue
        }
        incr ::changed_nets
        $iterator begin [[$block findNet $name] getWire]
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                dict lappend clear $layer $rect
            }
        }
    }

    dict for {name place} [instance_places] {
        if {[dict exists $::final_places $name] && [dict get $::final_places $name] eq $place} {
            continue
        }
        incr ::changed_cells
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer [master_layers [$inst getMaster]] {
            dict lappend clear $layer $rect
        }
    }
    return $clear
}

# Timing of the layout as it stands, extracted without the trial fill, then
# with it. The fill net is taken out again before any repair, and the timer
# keeps the parasitics with fill for the findings and the repairs.
proc time_layout {name} {
    extract_routed $::eco_dir/$name.spef
    report_mode_timing $name
    set ::bare_setup [worst_of -max]
    set ::bare_hold  [worst_of -min]

    set clear [changed_shapes]
    lassign [lay_fill_net $::env(TRIAL_FILL_BOXES) $clear] fill_net shapes dropped
    puts [format "FILL %s %s: %d trial fill shapes, %d left out beside %d changed nets and %d changed cells" \
              $::env(LEVEL) $name $shapes $dropped $::changed_nets $::changed_cells]
    extract_routed $::eco_dir/${name}_fill.spef
    report_mode_timing ${name}_fill
    set ::fill_setup [worst_of -max]
    set ::fill_hold  [worst_of -min]
    odb::dbNet_destroy $fill_net
}

# Setup and hold over every scene, each the worse of the two extractions,
# and the limits with the trial fill: a line each, and whether any of them
# fails. Grounded fill slows data paths more than clocks, so hold with fill
# alone would pass paths that sign-off, which times without fill, fails.
proc findings {when} {
    set ::setup_wns  [expr {min($::fill_setup, $::bare_setup)}]
    set ::hold_wns   [expr {min($::fill_hold, $::bare_hold)}]
    set ::violations [limit_violations]
    set line [format "ECO %s %s: setup %.3f ns and hold %.3f ns with the trial fill, %.3f ns and %.3f ns without,\
                      %d slew, capacitance or fanout violations" $::env(LEVEL) $when $::fill_setup $::fill_hold \
                  $::bare_setup $::bare_hold [llength $::violations]]
    puts $line
    puts $::changes $line
    foreach violation [lrange $::violations 0 19] {
        puts "ECO $::env(LEVEL) limit: [join $violation { }]"
    }
    if {[llength $::violations] > 20} {
        puts "ECO $::env(LEVEL) limit: [expr {[llength $::violations] - 20}] more"
    }
    expr {$::setup_wns < $::flow(eco_setup_margin) || $::hold_wns < $::flow(eco_hold_margin)
          || [llength $::violations] > 0}
}

# Changes between two sets of masters, a line each to the log and to the
# report's channel where one is given
proc list_changes {before after round channel} {
    set counts {resized 0 inserted 0 removed 0}
    set lines {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            lappend lines "ECO $::env(LEVEL) round $round inserted $name $master"
            dict incr counts inserted
        } elseif {[dict get $before $name] ne $master} {
            lappend lines "ECO $::env(LEVEL) round $round resized $name [dict get $before $name] -> $master"
            dict incr counts resized
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            lappend lines "ECO $::env(LEVEL) round $round removed $name $master"
            dict incr counts removed
        }
    }
    if {$channel ne ""} {
        foreach line $lines {
            puts $channel $line
            puts $line
        }
    }
    return $counts
}

# The copies take the time of writing, since file copy keeps the final
# database's own, which would leave them older than the stage's input sum
proc write_unchanged {} {
    set now [clock seconds]
    file copy -force $::env(IN) $::env(OUT).odb
    file copy -force [file rootname $::env(IN)].def $::env(OUT).def
    file mtime $::env(OUT).odb $now
    file mtime $::env(OUT).def $now
    write_verilog $::env(BUILD_DIR)/eco/$::env(LEVEL).v
}

# ----------------------------------------------------------------------------
# Findings on the final layout with the trial fill
# ----------------------------------------------------------------------------

set final_wires [wire_signatures]
set final_places [instance_places]
set changes [open $::env(REPORTS)/eco.changes.rpt w]
time_layout eco_final

if {![findings found]} {
    set line "ECO $::env(LEVEL): nothing to repair, the database is written unchanged"
    puts $changes $line
    close $changes
    puts $line
    write_unchanged
    exit
}

# ----------------------------------------------------------------------------
# Rounds of repair, routing and extraction
# ----------------------------------------------------------------------------

# The nets of the pads' board-side pins are kept from the repairs
set pad_nets {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "pad"} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
                lappend pad_nets $net
                $net setDoNotTouch 1
            }
        }
    }
}
foreach {layer share} $flow(route_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

set first [instance_masters]
set round 0
set remaining 1
while {$remaining && $round < $flow(eco_rounds)} {
    incr round
    set before [instance_masters]

    # Limits, setup, then hold
    remove_fillers
    global_route -start_incremental
    drive_far_pad_nets
    if {[llength $violations] > 0} {
        repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_cap_margin)
    }
    # Setup is repaired up to the margin with the trial fill, since the fill
    # laid after the stage takes most of a thin slack
    if {$setup_wns < $flow(eco_setup_margin)} {
        repair_timing -setup -setup_margin $flow(eco_setup_margin)
    }
    # Hold is repaired up to its margin too, since sign-off's extraction
    # reads a few picoseconds less slack than the flow's. The timer holds the
    # parasitics with fill, so the margin grows by what the fill gave the
    # worst hold slack.
    if {$hold_wns < $flow(eco_hold_margin)} {
        set hold_margin [expr {$flow(eco_hold_margin) + max(0.0, $fill_hold - $bare_hold)}]
        puts [format "ECO %s round %d: hold repaired to %.3f ns with the trial fill" $::env(LEVEL) $round $hold_margin]
        set_dont_use $flow(hold_dont_use)
        repair_timing -hold -hold_margin $hold_margin
        unset_dont_use $flow(hold_dont_use)
    }

    # Only new and resized cells move in legalization
    set after [instance_masters]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set counts [list_changes $before $after $round $changes]
    set touched [dict create]
    dict for {name master} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $master} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts [format "ECO %s round %d: %d resized, %d inserted, %d removed, %d nets to route again" $::env(LEVEL) $round \
              [dict get $counts resized] [dict get $counts inserted] [dict get $counts removed] [dict size $touched]]

    # The router keeps a net's old wire unless it is taken away
    dict for {name net} $touched {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[dict size $touched] > 0} {
        detailed_route -output_drc $::env(REPORTS)/eco.drc.rpt -droute_time_limit $flow(route_time_limit) -verbose 1
    }
    filler_placement $flow(filler_cells)
    global_connect
    if {[dict size $touched] == 0} {
        puts "ECO $::env(LEVEL) round $round: the repairs changed nothing"
        break
    }

    time_layout eco_round_$round
    set remaining [findings "after round $round"]
}

foreach net $pad_nets {
    $net setDoNotTouch 0
}

set counts [list_changes $first [instance_masters] all ""]
set summary [format "ECO %s: %d resized, %d inserted, %d removed in %d rounds" $::env(LEVEL) \
                 [dict get $counts resized] [dict get $counts inserted] [dict get $counts removed] $round]
puts $changes $summary
close $changes
puts $summary

if {[dict get $counts resized] + [dict get $counts inserted] + [dict get $counts removed] == 0} {
    puts "ECO $::env(LEVEL): the repairs changed nothing, the database is written unchanged"
    write_unchanged
    exit
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $::env(REPORTS)/eco.drc.rpt
set channel [open $::env(REPORTS)/eco.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "ROUTE $::env(LEVEL) eco: $markers router markers"
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS)/eco.antenna.rpt]
puts "ANTENNA $::env(LEVEL) eco: $antennas nets over the rules"

write_checkpoint_files
write_verilog $eco_dir/$::env(LEVEL).v
report_design_area
