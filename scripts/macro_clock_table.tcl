# ----------------------------------------------------------------------------
# macro_clock_table.tcl : clock arrival and slack at every SRAM
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_CONFIG)

set corner  $::env(CORNER)
set mode    func
set clock   $flow(clock)
set report  $::env(REPORT)
set table   $::env(MACRO_TABLE)
set failures 0

# The specification's twelve macros: nine 512x64, one 256x64, two 512x32
set sram_count 12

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

# A figure that cannot be found fails, and ends the session
proc give_up {name detail} {
    result 0 $name $detail
    close $::summary
    exit 1
}

proc ns {value} {
    return [format %.3f $value]
}

proc signed {value} {
    return [format %+.3f $value]
}

# ============================================================================
# Design: both final netlists, one corner's libraries and both levels'
# parasitics, in the functional mode
# ============================================================================

set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(SDC)]
set libs $::env(LIBS_[string toupper $corner])
foreach file [concat $inputs $libs] {
    if {![file isfile $file] || [file size $file] == 0} {
        give_up inputs/$corner "$file is missing or empty"
    }
}

define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
foreach netlist [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        give_up netlist/$corner "$netlist not read: $message"
    }
}
if {![link_design -hier $::env(TOP)]} {
    give_up link/$corner "the netlists of $::env(TOP) and $::env(PARTITION) do not link"
}

set partition_cells [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partition_cells] != 1 || ![get_property $partition_cells is_hierarchical]} {
    give_up partition/$corner "[llength $partition_cells] linked instances of $::env(PARTITION), one expected"
}
set partition [get_full_name $partition_cells]

if {[catch {read_spef $::env(TOP_SPEF)} message] || [catch {read_spef -path $partition $::env(PARTITION_SPEF)} message]} {
    give_up parasitics/$corner "SPEF not read: $message"
}

set ::SIGNOFF_MODE $mode
if {[catch {read_sdc $::env(SDC)} message]} {
    give_up constraints/$corner "$::env(SDC) not read: $message"
}
unset ::SIGNOFF_MODE
set_propagated_clock [all_clocks]
set_timing_derate -early [expr {1.0 - $flow(ocv)}]
set_timing_derate -late  [expr {1.0 + $flow(ocv)}]

# ============================================================================
# Arrivals and slacks
# ============================================================================

# Latest arrival of the rising clock edge at a pin, in ns, or empty
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($::clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return $late
}

# Worst slack over pins of one side, or empty where no path is constrained
proc worst {pins side} {
    set values {}
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend values $slack
        }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc is_memory_pin {pin} {
    return [get_property [get_cells -of_objects $pin] is_memory]
}

# Flip-flop clock pins that launch into the pins, or capture from them
proc flops {pins direction} {
    if {[llength $pins] == 0} {
        return {}
    }
    if {$direction eq "launch"} {
        set ends [get_pins -quiet [get_fanin -to $pins -startpoints_only] -filter "is_register_clock"]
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

# Earliest and latest arrival over flip-flops, from the pad, or the first
# flip-flop without an arrival
proc flop_span {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} {
            return [list missing $pin]
        }
        lappend times [expr {$time - $::pad_time}]
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Wrapper instance of an SRAM, with the partition's instance before a slash
proc short_name {name} {
    regsub {\.u_sram$} $name {} name
    set parts [split $name /]
    return [join [lmap part $parts {lindex [split $part .] end}] /]
}

# ============================================================================
# The clk pad: arrivals count from its input, where the clock enters the die
# ============================================================================

set pad_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin liberty_port] ne "NULL"} {
        lappend pad_pins $pin
    }
}
if {[llength $pad_pins] != 1} {
    give_up pad/$corner "[llength $pad_pins] pad pins on port $clock, one expected"
}
set pad_pin [get_full_name $pad_pins]
set pad_time [arrival $pad_pin]
if {$pad_time eq ""} {
    give_up pad/$corner "no arrival of $clock at $pad_pin"
}

# ============================================================================
# One row for each port of each SRAM
# ============================================================================

set srams [get_cells -hierarchical -quiet -filter "is_memory"]
if {[llength $srams] != $sram_count} {
    give_up srams/$corner "[llength $srams] SRAMs in the linked netlists, $sram_count expected"
}

# The port's own inputs choose the launching flip-flops, and its BIST inputs
# are left to the BIST controller. Slacks cover every pin of the port.
set rows {}
set missing {}
foreach sram $srams {
    set name [get_full_name $sram]
    set ports 0
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$clock_pin eq ""} {
            continue
        }
        incr ports
        set inputs {}
        set checked {}
        set outputs {}
        foreach pin [get_pins -of_objects $sram] {
            set pin_name [get_property $pin name]
            if {![string match ${port}_* $pin_name] || [get_property $pin is_clock]} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
                continue
            }
            lappend checked $pin
            if {![string match ${port}_BIST_* $pin_name]} {
                lappend inputs $pin
            }
        }

        set row [dict create sram $name short [short_name $name] port $port]
        set pin_time [arrival [get_full_name $clock_pin]]
        if {$pin_time eq ""} {
            lappend missing "$name/${port}_CLK: no arrival of $clock"
            dict set row pin ""
        } else {
            dict set row pin [expr {$pin_time - $pad_time}]
        }

        foreach side {launch capture} pins [list $inputs $outputs] {
            set found [flops $pins $side]
            dict set row ${side}_count [llength $found]
            dict set row ${side}_first ""
            dict set row ${side}_last ""
            if {[llength $found] == 0} {
                lappend missing "$name port $port: no flip-flop that [expr {$side eq "launch" ? "launches into" : "captures from"} ] it"
                continue
            }
            lassign [flop_span $found] first last
            if {$first eq "missing"} {
                lappend missing "$name port $port: no arrival of $clock at $last"
                continue
            }
            dict set row ${side}_first $first
            dict set row ${side}_last $last
        }

        foreach {check side} {setup max hold min} {
            foreach where {in out} pins [list $checked $outputs] {
                set slack [worst $pins $side]
                if {$slack eq ""} {
                    lappend missing "$name port $port: no constrained $check path [expr {$where eq "in" ? "into" : "from"}] it"
                }
                dict set row ${check}_$where $slack
            }
        }
        lappend rows $row
    }
    if {$ports == 0} {
        lappend missing "$name: no clock pin"
    }
}

# ============================================================================
# Tables: plain text with full names, and the RST table of the integration
# notes with wrapper names
# ============================================================================

# Figures stay strings: expr would drop their trailing zeros and signs
proc figure {value} {
    if {$value eq ""} {
        return -
    }
    return [ns $value]
}

proc offset {row side end} {
    set value [dict get $row ${side}_$end]
    set pin [dict get $row pin]
    if {$value eq "" || $pin eq ""} {
        return -
    }
    return [signed [expr {$value - $pin}]]
}

proc span_text {row side} {
    return "[figure [dict get $row ${side}_first]] to [figure [dict get $row ${side}_last]]"
}

proc offset_text {row side} {
    return "[offset $row $side first] to [offset $row $side last]"
}

proc worst_text {row check} {
    set values [lsearch -all -inline -not -exact [list [dict get $row ${check}_in] [dict get $row ${check}_out]] ""]
    if {[llength $values] != 2} {
        return -
    }
    return [signed [tcl::mathfunc::min {*}$values]]
}

set text [open $table.txt w]
set format "%-54s %-4s %6s  %5s %6s %6s %7s %7s  %5s %6s %6s %7s %7s  %7s %7s %7s %7s"
puts $text "$corner corner, mode $mode: latest arrival of the rising $clock edge from the input of $pad_pin, in ns"
puts $text [format $format "" "" clock launch "" "" "" "" capture "" "" "" "" setup setup hold hold]
puts $text [format $format SRAM port pin flops first last first last flops first last first last in out in out]
puts $text [format $format "" "" "" "" "" "" "-pin" "-pin" "" "" "" "-pin" "-pin" "" "" "" ""]
foreach row $rows {
    puts $text [format $format [dict get $row sram] [dict get $row port] [figure [dict get $row pin]] \
                    [dict get $row launch_count] [figure [dict get $row launch_first]] [figure [dict get $row launch_last]] \
                    [offset $row launch first] [offset $row launch last] \
                    [dict get $row capture_count] [figure [dict get $row capture_first]] [figure [dict get $row capture_last]] \
                    [offset $row capture first] [offset $row capture last] \
                    [figure [dict get $row setup_in]] [figure [dict get $row setup_out]] \
                    [figure [dict get $row hold_in]] [figure [dict get $row hold_out]]]
}
close $text

set header {
    {SRAM Port Clock Launch Launch "Launch less" Capture Capture "Capture less" Setup Hold}
    {"" "" pin flops arrival "clock pin" flops arrival "clock pin" slack slack}
}
set body {}
foreach row $rows {
    lappend body [list "``[dict get $row short]``" [dict get $row port] [figure [dict get $row pin]] \
                      [dict get $row launch_count] [span_text $row launch] [offset_text $row launch] \
                      [dict get $row capture_count] [span_text $row capture] [offset_text $row capture] \
                      [worst_text $row setup] [worst_text $row hold]]
}
set widths {}
foreach column [lindex $header 0] {
    lappend widths 0
}
foreach line [concat $header $body] {
    set widths [lmap width $widths value $line {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc rst_line {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format %-${width}s $value]
    }
    return [string trimright [join $cells "  "]]
}

# The header's second line leaves the first column blank, which continues
# the row above
set rst [open $table.rst w]
puts $rst "At the $corner corner the figures are those of the table below, in ns."
puts $rst ""
puts $rst $rule
foreach line $header {
    puts $rst [rst_line $widths $line]
}
puts $rst $rule
foreach line $body {
    puts $rst [rst_line $widths $line]
}
puts $rst $rule
close $rst

# ============================================================================
# Verdict
# ============================================================================

foreach line $missing {
    result 0 macro_clock/$corner $line
}
set names [lsort -unique [lmap row $rows {dict get $row short}]]
if {[llength $names] != [llength $srams]} {
    result 0 macro_clock/$corner "[llength $names] wrapper names for [llength $srams] SRAMs"
}
if {$failures == 0} {
    set setup [tcl::mathfunc::min {*}[lmap row $rows {worst_text $row setup}]]
    set hold  [tcl::mathfunc::min {*}[lmap row $rows {worst_text $row hold}]]
    result 1 macro_clock/$corner "[llength $srams] SRAMs, [llength $rows] ports, every figure found, worst setup [ns $setup] ns and hold [ns $hold] ns at their pins, in $table.txt"
}

close $summary
exit [expr {$failures > 0}]
