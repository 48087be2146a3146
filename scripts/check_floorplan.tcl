# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_CONFIG)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set level $::env(LEVEL)
set failures 0

proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc is_std_cell {master} {
    set name [$master getName]
    return [expr {[$master getType] eq "CORE" && ![string match sg13g2_fill* $name]
                  && ![string match sg13g2_decap* $name]}]
}

# ----------------------------------------------------------------------------
# Utilization: standard cells of both levels and all macros over the core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set macros {}
set partition "NULL"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_std_cell $master]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock]} {
        if {[info exists flow(partition)] && [$master getName] eq [lindex $flow(partition) 1]} {
            set partition $inst
        } else {
            set macro_area [expr {$macro_area + $area}]
        }
        lappend macros $inst
    }
}

# The partition's own cells and macros come from its DEF
proc read_def_components {file} {
    set components {}
    set in_section 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_section 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_section && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            lappend components $name $master
        }
    }
    close $channel
    return $components
}

if {$partition ne "NULL"} {
    set partition_cells 0.0
    set partition_macros 0.0
    foreach {name master_name} [read_def_components $::env(PARTITION_DEF)] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[is_std_cell $master]} {
            set partition_cells [expr {$partition_cells + $area}]
        } elseif {[$master isBlock]} {
            set partition_macros [expr {$partition_macros + $area}]
        }
    }
    set cell_area  [expr {$cell_area + $partition_cells}]
    set macro_area [expr {$macro_area + $partition_macros}]
}

# The starting utilization is the first placement's; later stages add the
# clock tree and the repairs' cells, so their figure is reported only
lassign $flow(utilization) target tolerance
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
                [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}] [expr {100 * $tolerance}]]
if {$::env(STAGE) eq "place_detail"} {
    result [expr {abs($utilization - $target) <= $tolerance}] utilization $detail
} else {
    puts "INFO utilization: $detail, at $::env(STAGE); judged at the first placement (place_detail)"
}

# ----------------------------------------------------------------------------
# Macros: orientation, halo, keep-out and spacing
# ----------------------------------------------------------------------------

set expected [llength [lsearch -all -inline -not -regexp $flow(macros) {^(band|space)}]]
if {$partition ne "NULL"} {
    incr expected
}
result [expr {[llength $macros] == $expected}] macro_count "[llength $macros] placed, $expected planned"

set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MX}}] orientation/$name $orient

    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result $inside inside_core/$name "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"

    set declared [$inst getHalo]
    if {$declared eq "NULL"} {
        result 0 halo/$name "no halo"
    } else {
        set least [expr {min([$declared xMin], [$declared yMin], [$declared xMax], [$declared yMax])}]
        result [expr {$least >= $halo}] halo/$name "[um $least] um"
    }

    # No standard cell and no other macro within the halo
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set intruders {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
            continue
        }
        set master [$other getMaster]
        if {![is_std_cell $master] && ![$master isBlock]} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > $lx && [$obox xMin] < $ux && [$obox yMax] > $ly && [$obox yMin] < $uy} {
            lappend intruders [$other getName]
        }
    }
    result [expr {[llength $intruders] == 0}] keep_out/$name \
        "[llength $intruders] cells within [um $halo] um [lrange $intruders 0 2]"
}

# ----------------------------------------------------------------------------
# Pins and pads on their sides
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc side_of {box die} {
    set distances [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set least 1e30
    foreach {side distance} $distances {
        if {$distance < $least} {
            set least $distance
            set best $side
        }
    }
    return $best
}

if {[info exists flow(pin_sides)]} {
    set unplaced {}
    set misplaced {}
    set unmatched {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set region ""
        foreach {spec patterns} $flow(pin_sides) {
            foreach pattern $patterns {
                if {$region eq "" && [string match $pattern $name]} {
                    set region $spec
                }
            }
        }
        if {$region eq ""} {
            lappend unmatched $name
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
            lappend unplaced $name
            continue
        }
        set box [[lindex $pins 0] getBBox]
        lassign [split $region :] side range
        if {[side_of $box $die] ne $side} {
            lappend misplaced "$name on [side_of $box $die]"
        } elseif {$range ne "*"} {
            lassign [split $range -] from to
            set along [expr {$side in {top bottom} ? [um [$box xMin]] : [um [$box yMin]]}]
            if {$along < $from || $along > $to} {
                lappend misplaced "$name at $along"
            }
        }
    }
    result [expr {[llength $unmatched] == 0}] pins/planned "[llength $unmatched] ports without a side [lrange $unmatched 0 4]"
    result [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
    result [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] off their side [lrange $misplaced 0 4]"
}

if {[info exists flow(pads)]} {
    set side_names {west left east right north top south bottom}
    foreach {side slots} $flow(pads) {
        set wrong {}
        set previous -1e30
        set out_of_order {}
        foreach name $slots {
            if {$name eq "-"} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![$inst isPlaced]} {
                lappend wrong "$name missing"
                continue
            }
            set box [$inst getBBox]
            if {[side_of $box $die] ne [dict get $side_names $side]} {
                lappend wrong "$name on [side_of $box $die]"
            }
            set along [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
            if {$along <= $previous} {
                lappend out_of_order $name
            }
            set previous $along
        }
        result [expr {[llength $wrong] == 0}] pads/$side "[llength $wrong] misplaced [lrange $wrong 0 3]"
        result [expr {[llength $out_of_order] == 0}] pad_order/$side "[llength $out_of_order] out of order"
    }
    set stray {}
    foreach inst [$block getInsts] {
        if {[string match PAD_* [[$inst getMaster] getType]] && ![$inst isPlaced]} {
            lappend stray [$inst getName]
        }
    }
    result [expr {[llength $stray] == 0}] pads/placed "[llength $stray] unplaced [lrange $stray 0 3]"
}

# ----------------------------------------------------------------------------
# Routing layers: signals on Metal1 to Metal5, supplies above
# ----------------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $flow(signal_layers) lowest highest
result [expr {$lowest in $signal_layers && $highest eq "Metal5"}] layers/setting "signals $lowest to $highest"

# Routed layers of each signal net, read from the DEF's NETS section
set high_signals {}
set channel [open $::env(DEF)]
set in_nets 0
set current ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set current $name
    }
    foreach {whole layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        if {$layer ni $signal_layers && [lsearch -exact $high_signals $current] < 0} {
            set net [$block findNet $current]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend high_signals $current
            }
        }
    }
}
close $channel

# Ports of the top are bond connections of their pads, which may use any layer
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set on_pad 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            set on_pad 1
        }
    }
    if {$on_pad} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} {
                lappend high_signals [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_signals] == 0}] layers/signals "[llength $high_signals] signal nets or pins above Metal5 [lrange $high_signals 0 3]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
set top_supply [lindex [lsort [dict keys $supply_layers]] end]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set highest_found ""
foreach layer $layer_order {
    if {[dict exists $supply_layers $layer]} {
        set highest_found $layer
    }
}
result [expr {$highest_found eq $flow(supply_layer)}] layers/supply "grid ends on $highest_found, planned $flow(supply_layer)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Pins that a net reaches through buffers and pairs of inverters
proc loads_of {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set out [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_of $out [expr {$inverted ^ [is_inverter $inst]}]]
            }
        } elseif {!$inverted} {
            lappend loads $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# The net on the core side of a port's pad, or the port's own net
proc core_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return "NULL"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getName] in {p2c c2p}} {
                    return [$other getNet]
                }
            }
        }
    }
    return $net
}

# Net that drives a scan-out: the pad's input or the port's own net
proc ends_at_scan_out {load index} {
    global flow
    set port "$flow(scan_out)\[$index\]"
    if {[string match *dbBTerm* $load]} {
        return [expr {[$load getName] eq $port}]
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "c2p"} {
        set pad_net [[$inst findITerm pad] getNet]
        foreach bterm [$pad_net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

# The partition's segments, traced in its DEF
proc partition_segments {file} {
    global flow
    set pins_of_net [dict create]
    set net_of_pin  [dict create]
    set masters     [dict create]
    set section ""
    set current ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS|PINS|SPECIALNETS) } $line -> name]} {
            set section $name
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set masters $name $master
        } elseif {$section eq "NETS"} {
            if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
                set current $name
            }
            foreach {whole inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
                # Points of routed wires look alike
                if {$inst eq "*" || [string is integer -strict $inst]} {
                    continue
                }
                dict lappend pins_of_net $current [list $inst $pin]
                dict set net_of_pin "$inst/$pin" $current
            }
        }
    }
    close $channel

    set lengths {}
    for {set i 0} {$i < $flow(scan_chains)} {incr i} {
        set net [dict get $net_of_pin "PIN/$flow(scan_in)\[$i\]"]
        set length 0
        set ended 0
        for {set step 0} {$step < 1000000} {incr step} {
            set next ""
            set frontier [list $net]
            while {[llength $frontier] > 0 && $next eq ""} {
                set candidate [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                foreach pin [dict get $pins_of_net $candidate] {
                    lassign $pin inst pin_name
                    if {$inst eq "PIN"} {
                        if {$pin_name eq "$flow(scan_out)\[$i\]" && $candidate ne [dict get $net_of_pin "PIN/$flow(scan_in)\[$i\]"]} {
                            set ended 1
                        }
                        continue
                    }
                    set master [dict get $masters $inst]
                    if {$pin_name eq "SCD"} {
                        set next $inst
                    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin_name eq "A"} {
                        lappend frontier [dict get $net_of_pin "$inst/X"]
                    } elseif {[string match sg13g2_inv_* $master] && $pin_name eq "A"} {
                        lappend frontier [dict get $net_of_pin "$inst/Y"]
                    }
                }
            }
            if {$next eq "" || $ended} {
                break
            }
            incr length
            set net [dict get $net_of_pin "$next/Q"]
        }
        lappend lengths [expr {$ended ? $length : -1}]
    }
    return $lengths
}

set scan_flops 0
set enable_faults 0
set enable_net [core_net $flow(scan_enable)]
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable_net} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || !([is_buffer $driver] || [is_inverter $driver])} {
            break
        }
        set inverted [expr {$inverted ^ [is_inverter $driver]}]
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net || $inverted} {
        incr enable_faults
    }
}
result [expr {$enable_faults == 0 && $scan_flops > 0}] scan/enable \
    "$enable_faults of $scan_flops scan flip-flops off $flow(scan_enable)"

set segments [lrepeat $flow(scan_chains) 0]
if {$partition ne "NULL"} {
    set segments [partition_segments $::env(PARTITION_DEF)]
}

set lengths {}
set chained 0
for {set i 0} {$i < $flow(scan_chains)} {incr i} {
    set net [core_net "$flow(scan_in)\[$i\]"]
    set length 0
    set ended 0
    set last ""
    set visited [dict create]
    while {$net ne "NULL" && !$ended} {
        set next ""
        foreach load [loads_of $net] {
            if {[ends_at_scan_out $load $i]} {
                set ended 1
            } elseif {![string match *dbBTerm* $load]} {
                set inst [$load getInst]
                set pin [[$load getMTerm] getName]
                if {$pin eq "SCD" && [is_scan_flop [$inst getMaster]]} {
                    set next $inst
                } elseif {$inst eq $partition && $pin eq "$flow(scan_in)\[$i\]"} {
                    set next $inst
                }
            }
        }
        if {$ended || $next eq "" || [dict exists $visited $next]} {
            break
        }
        dict set visited $next 1
        if {$next eq $partition} {
            set segment [lindex $segments $i]
            if {$segment < 0} {
                break
            }
            incr length $segment
            set last $partition
            set net [[$partition findITerm "$flow(scan_out)\[$i\]"] getNet]
        } else {
            incr length
            incr chained
            set last $next
            set net [[$next findITerm Q] getNet]
        }
    }
    lappend lengths $length
    result $ended scan/chain$i "$length flip-flops, [expr {$ended ? {ends} : {does not end}}] at $flow(scan_out)\[$i\]"

    # A chain that ends in the partition's segment is held by the partition's check
    if {$last eq "" || $last ne $partition} {
        set first_stage 0
        foreach pattern $flow(sync_first_stage) {
            if {$last ne "" && [string match $pattern [$last getName]]} {
                set first_stage 1
            }
        }
        result [expr {$last ne "" && !$first_stage}] scan/chain${i}_end \
            "last flip-flop [expr {$last eq {} ? {none} : [$last getName]}]"
    }
}

result [expr {$chained == $scan_flops}] scan/coverage "$chained of $scan_flops scan flip-flops on a chain"
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result [expr {$spread <= $flow(scan_balance)}] scan/balance \
    [format "chains %s, spread %.1f%% (limit %.0f%%)" $lengths [expr {100 * $spread}] [expr {100 * $flow(scan_balance)}]]

puts "CHECK $level: $failures failed"
exit [expr {$failures > 0}]
