# ----------------------------------------------------------------------------
# clock_report.tcl : clock arrivals at registers, SRAMs and the partition
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, in ns
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

# Clock pins of the SRAMs and of the partition, by instance
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [regexp {^(clk|[AB]_CLK)$} $name] && [$iterm getNet] ne "NULL"} {
                lappend found [$inst getName] $name
            }
        }
    }
    return $found
}

# The clock's pad input at the top, where the insertion counts from; the
# port itself in the partition
proc clock_source_pin {clock} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

# Clock pins of the registers that launch to a macro's inputs and capture
# from its outputs
proc macro_neighbours {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL}} {
            continue
        }
        set pin [get_pins -quiet "$inst_name/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    set result {}
    foreach {pins direction} [list $inputs fanin $outputs fanout] {
        set clock_pins {}
        if {[llength $pins] > 0} {
            if {$direction eq "fanin"} {
                set ends [get_fanin -to $pins -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pins -endpoints_only -flat]
            }
            foreach cell [lsort -unique [lmap end [get_pins -quiet $ends] {get_full_name [get_cells -of_objects $end]}]] {
                set clock_pin [get_pins -quiet $cell/CLK]
                if {$clock_pin ne ""} {
                    lappend clock_pins [get_full_name $clock_pin]
                }
            }
        }
        lappend result $clock_pins
    }
    return $result
}

proc optional_ns {value {form %.3f}} {
    if {$value eq ""} {
        return "-"
    }
    return "[format $form $value] ns"
}

proc mean_arrival {pins clock corner} {
    set times {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {[llength $arrival] == 2} {
            lappend times [lindex $arrival 1]
        }
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Internal insertion delay of the partition, from its Liberty model
proc partition_tree_paths {master_name} {
    set paths {}
    foreach kind {min max} {
        set value 0.0
        foreach arc [get_timing_arcs -of_objects [get_lib_cells */$master_name]] {
            if {[string match "*${kind}_clock_tree_path*" [get_property $arc timing_type]]} {
                set value [lindex [get_property $arc delay_max_rise] 0]
            }
        }
        lappend paths $value
    }
    return $paths
}

# Writes one line per corner: register arrivals, macro clock pins against the
# registers, and the insertion from the clock port. Registers of the partition
# count through its clock pin and the tree span that its build left.
proc report_clock_arrivals {clock file summary} {
    set out [open $file w]
    set lines {}
    set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set macro_pins [macro_clock_pins]
    set source_pin [clock_source_pin $clock]
    set flow_clock $clock
    foreach corner $::corners {
        set source 0.0
        if {$source_pin ne ""} {
            set times [clock_arrival $source_pin $clock $corner]
            if {[llength $times] == 2} {
                set source [lindex $times 1]
            }
            puts $out [format "%-6s source %s at %.3f ns" $corner $source_pin $source]
        }
        set arrivals {}
        foreach pin $registers {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            set times [clock_arrival [get_full_name $pin] $clock $corner]
            if {[llength $times] == 2} {
                lappend arrivals [lindex $times 1]
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%-6s registers %5d  min %.3f  mean %.3f  max %.3f ns" \
                       $corner [llength $arrivals] $low $mean $high]

        # Each macro clock pin against the mean register arrival
        set all_low  $low
        set all_high $high
        foreach {inst pin} $macro_pins {
            set times [clock_arrival $inst/$pin $clock $corner]
            if {[llength $times] != 2} {
                puts $out [format "%-6s   %-52s no clock" $corner $inst/$pin]
                continue
            }
            set late [lindex $times 1]
            set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
            if {[info exists ::flow(partition)] && $master eq [lindex $::flow(partition) 1]} {
                if {[file exists $::env(PARTITION_DIR)/clock_tree.txt]} {
                    set span [partition_span $::env(PARTITION_DIR)/clock_tree.txt $corner]
                } else {
                    set span [partition_tree_paths $master]
                }
                lassign $span inner_low inner_high
                set first [expr {$late + $inner_low}]
                set last  [expr {$late + $inner_high}]
                puts $out [format "%-6s   %-52s pin %.3f  registers %.3f to %.3f ns" \
                               $corner $inst/$pin $late $first $last]
                set all_low  [expr {min($all_low, $first)}]
                set all_high [expr {max($all_high, $last)}]
            } else {
                lassign [macro_neighbours $inst] launch capture
                set launch_mean  [mean_arrival $launch $flow_clock $corner]
                set capture_mean [mean_arrival $capture $flow_clock $corner]
                set neighbours [mean_arrival [concat $launch $capture] $flow_clock $corner]
                puts $out [format "%-6s   %-52s %.3f ns, %+.3f ns from the register mean, launch %s (%d), capture %s (%d), %s from its own registers" \
                               $corner $inst/$pin $late [expr {$late - $mean}] \
                               [optional_ns $launch_mean] [llength $launch] [optional_ns $capture_mean] [llength $capture] \
                               [optional_ns [expr {$neighbours eq "" ? "" : $late - $neighbours}] %+.3f]]
                set all_low  [expr {min($all_low, $late)}]
                set all_high [expr {max($all_high, $late)}]
            }
        }
        set line [format "CLOCK %s %s %s: insertion %.3f ns from the %s, %.3f ns from the port, skew over registers %.3f ns, over registers, SRAMs and partition %.3f ns" \
                      $::env(LEVEL) $clock $corner [expr {$all_high - $source}] [expr {$source_pin eq "" ? "port" : "pad"}] \
                      $all_high [expr {$high - $low}] [expr {$all_high - $all_low}]]
        puts $out $line
        puts $line
        lappend lines [format "%s %.6f %.6f %.6f" $corner $all_low $all_high $mean]
    }
    close $out

    # Span of this level's sinks, which the level above adds to its pin
    set out [open $summary w]
    foreach line $lines {
        puts $out $line
    }
    close $out
}

proc partition_span {file corner} {
    set channel [open $file]
    set span {0.0 0.0}
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $corner} {
            set span [lrange $line 1 2]
        }
    }
    close $channel
    return $span
}

# Area of the cells that hold repair added (those not in the dict before),
# against all standard cells
proc report_hold_cells {file before} {
    set block [ord::get_db_block]
    set hold_area 0.0
    set cell_area 0.0
    set count 0
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
            || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr count
        }
    }
    set line [format "HOLD %s: %d hold cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
                  $::env(LEVEL) $count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
    set out [open $file w]
    puts $out $line
    close $out
    puts $line
}
