# ----------------------------------------------------------------------------
# flat_timing.tcl : timing and clock tree flat across both levels
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_CONFIG)

set corner  $::env(CORNER)
set mode    $::env(MODE)
set clock   $flow(clock)
set report  $::env(REPORT)
set failures 0

file mkdir [file dirname $report]
set summary [open $report w]

proc result {ok name detail} {
    set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
    puts $line
    puts $::summary $line
    flush $::summary
}

proc note {line} {
    puts $line
    puts $::summary $line
    flush $::summary
}

# A check that cannot run fails, and ends the session
proc give_up {name detail} {
    result 0 $name $detail
    close $::summary
    exit 1
}

proc ns {value} {
    return [format %.3f $value]
}

# The specification's targets
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 3.5}]
set skew_limit      [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]
set hold_limit      [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]

# Planned lead of an SRAM clock pin, reported only
set sram_lead_budget 0.15

# ============================================================================
# Design: both netlists, one corner's libraries and both levels' parasitics
# ============================================================================

set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(SDC)]
set libs $::env(LIBS_[string toupper $corner])
foreach file [concat $inputs $libs] {
    if {![file isfile $file] || [file size $file] == 0} {
        give_up inputs/$corner/$mode "$file is missing or empty"
    }
}

define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}

foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        give_up netlist/$corner/$mode "$netlist not read: $message"
    }
}
if {![link_design -hier $::env(TOP)]} {
    give_up link/$corner/$mode "the netlists of $::env(TOP) and $::env(PARTITION) do not link"
}

# Partition instance
set partition_cells [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partition_cells] != 1} {
    give_up partition/$corner/$mode "[llength $partition_cells] instances of $::env(PARTITION) in $::env(TOP_NETLIST), one expected"
}
set partition [get_full_name $partition_cells]
if {![get_property $partition_cells is_hierarchical]} {
    give_up partition/$corner/$mode "$partition is not linked to the netlist of $::env(PARTITION)"
}
note "DESIGN $::env(TOP) with $::env(PARTITION) as $partition, $corner corner, $mode mode"

if {[catch {read_spef $::env(TOP_SPEF)} message] || [catch {read_spef -path $partition $::env(PARTITION_SPEF)} message]} {
    give_up parasitics/$corner/$mode "SPEF not read: $message"
}

# Mode constraints, read from SIGNOFF_MODE
set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $::env(SDC)} message]} {
    give_up constraints/$corner/$mode "$::env(SDC) not read: $message"
}
unset ::SIGNOFF_MODE
set_propagated_clock [all_clocks]

# 5% on-chip variation
set_timing_derate -early [expr {1.0 - $flow(ocv)}]
set_timing_derate -late  [expr {1.0 + $flow(ocv)}]

# Parasitic annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up parasitics/$corner/$mode "annotation report not understood: [string trim $annotation]"
}
# A driver whose output drives nothing has no net to extract. The nets from
# the chip's ports through the bond pads to the I/O cells are only the pads'
# own metal, which the sign-off extraction leaves to the pin capacitances.
set dangling 0
set port_nets 0
set drivers [lrange [split [string trim [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]] "\n"] 0 end]
foreach name $drivers {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set net [get_nets -quiet -of_objects $port]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$port ne "" || ($net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0)} {
        incr port_nets
    } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr dangling
    }
}
set bare [expr {$bare - $dangling - $port_nets}]
if {$bare > 0 || $partial > 0} {
    puts $annotation
}
result [expr {$bare == 0 && $partial == 0}] parasitics/$corner/$mode \
    "$bare driven nets without parasitics and $partial with them only in part ($dangling drivers drive nothing, $port_nets port nets on pin capacitance)"

# ============================================================================
# Setup and hold
# ============================================================================

if {[llength [all_registers -data_pins]] == 0} {
    give_up timing/$corner/$mode "no register data pins to time"
}

set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $paths

foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e6} {
        give_up $check/$corner/$mode "no constrained path ($wns)"
    }
    result [expr {$wns >= 0.0}] $check/$corner/$mode "worst slack [ns $wns] ns, TNS [ns $tns] ns"
}

# Paths through the partition's ports
set boundary [get_pins -quiet $partition/*]
foreach {check side} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $side -through $boundary -format end -digits 3}
    set slacks [lmap {line slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    if {[llength $slacks] > 0} {
        note "INFO boundary/$corner/$mode: worst $check slack [ns [tcl::mathfunc::min {*}$slacks]] ns over paths through the [llength $boundary] ports of $partition"
    } else {
        give_up boundary/$corner/$mode "no $check path through the ports of $partition"
    }
    report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths
}

# ============================================================================
# Hold cells of both final netlists, in one session
# ============================================================================

# Hold repair names its cells hold<N>, at the clock tree and again at global
# routing, so the final netlists hold them all
if {$mode eq "func" && $corner eq "slow"} {
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"] {
        set master [get_property $cell ref_name]
        if {[get_property $cell liberty_cell] eq "NULL" || [get_property $cell is_memory]
            || [regexp {^sg13g2_(IOPad|fill|decap)} $master]} {
            continue
        }
        set area [get_property $cell area]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [get_property $cell name]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$cell_area == 0.0 || $hold_count == 0} {
        give_up hold_cells "$hold_count hold cells in [format %.1f $cell_area] um2 of standard cells"
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    result [expr {$share < $hold_limit}] hold_cells \
        "$hold_count hold cells of both levels, [format %.1f $hold_area] um2, [format %.2f $share]% of [format %.1f $cell_area] um2 of standard cells, under $hold_limit%"
}

# ============================================================================
# Clock tree in the functional mode: insertion from the pad, skew over the
# flip-flops and SRAM clock pins of both levels, and each SRAM port against
# the flip-flops that launch into it and capture from it
# ============================================================================

if {$mode ne "func"} {
    close $summary
    exit [expr {$failures > 0}]
}

# Latest rising arrival at a pin, in ns
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($::clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return $late
}

proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} {
            give_up clock/$::corner "no arrival of $::clock at $pin"
        }
        lappend times $time
    }
    return $times
}

proc span {times} {
    if {[llength $times] == 0} {
        return {- - -}
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc is_memory_pin {pin} {
    return [get_property [get_cells -of_objects $pin] is_memory]
}

# Register clock pins of a fan-in or fan-out
proc register_clock_pins {pins direction} {
    if {[llength $pins] == 0} {
        return {}
    }
    if {$direction eq "fanin"} {
        set ends [get_fanin -to $pins -startpoints_only]
        set ends [get_pins -quiet $ends -filter "is_register_clock"]
    } else {
        set ends [get_fanout -from $pins -endpoints_only]
        set cells [get_cells -quiet -of_objects [get_pins -quiet $ends -filter "direction == input"]]
        set ends [get_pins -quiet -of_objects $cells -filter "is_register_clock"]
    }
    set found {}
    foreach pin $ends {
        if {![is_memory_pin $pin]} {
            lappend found [get_full_name $pin]
        }
    }
    return [lsort -unique $found]
}

# Flip-flops and SRAM clock pins
set flops {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_memory_pin $pin]} {
        lappend flops [get_full_name $pin]
    }
}
set falling [llength [all_registers -fall_clock $clock -edge_triggered -cells]]
set inner [llength [lsearch -all -glob $flops $partition/*]]
set srams [get_cells -hierarchical -quiet -filter "is_memory"]
set sram_clock_pins {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sram_clock_pins [get_full_name $pin]
        }
    }
}
if {[llength $flops] == 0 || [llength $sram_clock_pins] == 0 || $inner == 0} {
    give_up clock/$corner "[llength $flops] flip-flops ($inner in $partition) and [llength $sram_clock_pins] SRAM clock pins on $clock"
}
note "INFO clock/$corner: [llength $flops] flip-flops on $clock ($inner in $partition, $falling on its falling edge), [llength $srams] SRAMs with [llength $sram_clock_pins] clock pins"

# Insertion from the pad's input, where the clock enters the chip. The bond
# pad on the same net is an empty box without timing.
set pad_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin liberty_port] ne "NULL"} {
        lappend pad_pins $pin
    }
}
if {[llength $pad_pins] != 1} {
    give_up insertion/$corner "[llength $pad_pins] pad pins on port $clock, one expected"
}
set pad_pin [get_full_name $pad_pins]
set source [arrival $pad_pin]
if {$source eq ""} {
    give_up insertion/$corner "no arrival of $clock at $pad_pin"
}

set sinks [concat $flops $sram_clock_pins]
set times [arrivals $sinks]
set latest  [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set latest_pin   [lindex $sinks [lsearch -exact $times $latest]]
set earliest_pin [lindex $sinks [lsearch -exact $times $earliest]]
set insertion [expr {$latest - $source}]

# Arrival spans by group
set groups [dict create]
foreach sink $sinks time $times {
    if {[lsearch -exact $sram_clock_pins $sink] >= 0} {
        set group "SRAM clock pins"
    } elseif {[string match $partition/* $sink]} {
        set group "flip-flops of $partition"
    } else {
        set group "flip-flops of the top"
    }
    dict lappend groups $group $time
}
dict for {group values} $groups {
    lassign [span $values] count low high
    note "INFO arrival/$corner: $count $group from [ns $low] to [ns $high] ns, pad input at [ns $source] ns"
}
set detail "[ns $insertion] ns from $pad_pin to $latest_pin"
if {$corner eq "slow"} {
    result [expr {$insertion <= $insertion_limit}] insertion/$corner "$detail, at most $insertion_limit"
} else {
    note "INFO insertion/$corner: $detail"
}
set skew [expr {$latest - $earliest}]
result [expr {$skew <= $skew_limit}] skew/$corner \
    "[ns $skew] ns over [llength $flops] flip-flops and [llength $sram_clock_pins] SRAM clock pins, [ns $earliest] ns at $earliest_pin to [ns $latest] ns at $latest_pin, at most $skew_limit"

# Table of SRAM ports
set rows {}
set lead_worst ""
set empty {}
foreach sram $srams {
    set name [get_full_name $sram]
    set launched 0
    set captured 0
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $sram] {
            set pin_name [get_property $pin name]
            if {![string match ${port}_* $pin_name] || [get_property $pin is_clock]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        set pin_time [arrival [get_full_name $clock_pin]]
        set bist_pin [get_pins -quiet $name/${port}_BIST_CLK]
        set bist_time [expr {$bist_pin eq "" ? "" : [arrival [get_full_name $bist_pin]]}]
        lassign [span [arrivals [register_clock_pins $inputs fanin]]] launch_count launch_min launch_max
        lassign [span [arrivals [register_clock_pins $outputs fanout]]] capture_count capture_min capture_max
        if {$pin_time eq ""} {
            give_up sram_table/$corner "no arrival of $clock at $name/${port}_CLK"
        }
        set row [list $name $port $pin_time $bist_time $launch_count $launch_min $launch_max $capture_count $capture_min $capture_max]
        set latest_flop {}
        foreach {count low high} [list $launch_count $launch_min $launch_max $capture_count $capture_min $capture_max] {
            foreach value [list $low $high] {
                lappend row [expr {$count eq "-" ? "" : $value - $pin_time}]
            }
            if {$count ne "-"} {
                lappend latest_flop $high
            }
        }
        set lead [expr {[llength $latest_flop] ? [tcl::mathfunc::max {*}$latest_flop] - $pin_time : ""}]
        lappend row $lead
        lappend rows $row
        if {$lead ne "" && ($lead_worst eq "" || $lead > [lindex $lead_worst 0])} {
            set lead_worst [list $lead $name/${port}_CLK]
        }
        incr launched [expr {$launch_count eq "-" ? 0 : $launch_count}]
        incr captured [expr {$capture_count eq "-" ? 0 : $capture_count}]
    }
    if {$launched == 0 || $captured == 0} {
        lappend empty $name
    }
}

# Table as CSV and text, in ns
set columns {sram port clock_pin bist_clock_pin launch_flops launch_min launch_max capture_flops capture_min capture_max
             launch_min_minus_pin launch_max_minus_pin capture_min_minus_pin capture_max_minus_pin lead_before_latest_flop}
set csv [open $::env(SRAM_TABLE).csv w]
set text [open $::env(SRAM_TABLE).txt w]
puts $csv [join [concat corner $columns] ,]
puts $text "SRAM clock pins against their flip-flops, $corner corner, latest arrival of $clock in ns"
puts $text "Flip-flop columns give the count, earliest and latest arrival, then each less the clock pin's."
puts $text [format "%-58s %-4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
                SRAM port clock bist launch first last capture first last launch launch capture capture lead]
puts $text [format "%-58s %-4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
                "" "" pin pin flops "" "" flops "" "" first last first last ""]
foreach row $rows {
    set values {}
    foreach value $row {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [ns $value]
        }
        lappend values $value
    }
    puts $csv [join [concat $corner $values] ,]
    puts $text [format "%-58s %-4s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" {*}$values]
}
close $csv
close $text

result [expr {[llength $rows] > 0 && [llength $empty] == 0}] sram_table/$corner \
    "[llength $srams] SRAMs, [llength $rows] ports in $::env(SRAM_TABLE).csv[expr {[llength $empty] ? ", no launching or capturing flip-flop found for $empty" : ""}]"
if {$lead_worst ne ""} {
    note "INFO sram_lead/$corner: [ns [lindex $lead_worst 0]] ns largest lead of an SRAM clock pin over its latest flip-flop, at [lindex $lead_worst 1] (the plan's budget $sram_lead_budget ns, not a target)"
}

close $summary
exit [expr {$failures > 0}]
