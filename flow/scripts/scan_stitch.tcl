# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains in placement order
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan_lib.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $flow(scan_chains)

# ----------------------------------------------------------------------------
# Scan flip-flops of this level
# ----------------------------------------------------------------------------

set rising  {}
set falling {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[is_falling_edge $inst]} {
        lappend falling $inst
    } else {
        lappend rising $inst
    }
}
set total [expr {[llength $rising] + [llength $falling]}]
puts "SCAN [llength $rising] rising-edge and [llength $falling] falling-edge scan flip-flops"

# ----------------------------------------------------------------------------
# Chain lengths: the top's chains each carry one segment of the partition, and
# the top's own flip-flops even out the sums
# ----------------------------------------------------------------------------

set segment [lrepeat $chains 0]
if {[info exists flow(partition)]} {
    set file [open $::env(PARTITION_DIR)/scan_chains.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\d+)} $line -> index length]} {
            lset segment $index $length
        }
    }
    close $file
}
set grand [expr {$total + [tcl::mathop::+ {*}$segment]}]
set share [expr {double($grand) / $chains}]
set lengths {}
set left $total
for {set i 0} {$i < $chains} {incr i} {
    if {$i == $chains - 1} {
        set length $left
    } else {
        set length [expr {max(0, round($share * ($i + 1)) - round($share * $i) - [lindex $segment $i])}]
        set length [expr {min($length, $left)}]
    }
    lappend lengths $length
    set left [expr {$left - $length}]
}

# ----------------------------------------------------------------------------
# Order: one chain head for each smaller clock domain, then the main domain
# ----------------------------------------------------------------------------

# In the flow's mode each clock runs at its own rate, so a link between two
# domains is timed as a crossing. The smaller domains each open a chain of
# their own and run into the main domain, which fills every chain from a
# serpentine over horizontal bands, so that two smaller domains never meet
# and each link is one that the crossings of the main clock bound.
proc clock_domain {inst} {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        lappend names [get_property $clock name]
    }
    return [join [lsort $names] +]
}

set band [expr {round($flow(scan_band) * $dbu)}]
proc serpentine_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set domain_of [dict create]
set domain_size [dict create]
set domain_members [dict create]
foreach inst [concat $rising $falling] {
    set domain [clock_domain $inst]
    dict set domain_of $inst $domain
    dict incr domain_size $domain
}
foreach inst $rising {
    dict lappend domain_members [dict get $domain_of $inst] $inst
}
puts "SCAN clock domains: $domain_size"

set by_size [lsort -stride 2 -index 1 -integer -decreasing $domain_size]
set main_domain ""
set heads [lrepeat $chains {}]
set index 0
foreach {domain size} $by_size {
    if {![dict exists $domain_members $domain]} {
        continue
    }
    set members [serpentine_order [dict get $domain_members $domain] $band]
    if {$main_domain eq ""} {
        set main_domain $domain
        set ordered $members
        continue
    }
    set chain [expr {$index % $chains}]
    lset heads $chain [concat [lindex $heads $chain] $members]
    incr index
}
if {$main_domain eq ""} {
    set ordered {}
}

# Falling-edge flip-flops open the chains, spread evenly, right behind the
# scan input. A falling-edge flop behind a rising-edge one would copy it half
# a cycle later and hold no bit of its own, and at a chain's end it would
# drive the scan output half a period late.
set bodies {}
set tails  {}
set start 0
set falling_share [expr {int(ceil([llength $falling] / double($chains)))}]
for {set i 0} {$i < $chains} {incr i} {
    set tail  {}
    set head  [concat [lrange $falling [expr {$i * $falling_share}] [expr {($i + 1) * $falling_share - 1}]] \
                   [lindex $heads $i]]
    set count [expr {max(0, [lindex $lengths $i] - [llength $tail] - [llength $head])}]
    lappend bodies [concat $head [lrange $ordered $start [expr {$start + $count - 1}]]]
    lappend tails  $tail
    set start [expr {$start + $count}]
}

# Rounding leaves at most a few; they join the last chain's body
if {$start < [llength $ordered]} {
    set last [expr {$chains - 1}]
    lset bodies $last [concat [lindex $bodies $last] [lrange $ordered $start end]]
}

# No chain may end on a synchronizer's first stage: such a flop changes place
# with the nearest one ahead of it. At the top a chain without a tail ends in
# the partition, whose own stitch sees to that.
proc is_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
for {set i 0} {$i < $chains} {incr i} {
    if {[info exists flow(partition)]} {
        set chain [lindex $tails $i]
    } else {
        set chain [concat [lindex $bodies $i] [lindex $tails $i]]
    }
    set n [llength $chain]
    if {$n > 1 && [is_first_stage [lindex $chain end] $flow(sync_first_stage)]} {
        for {set k [expr {$n - 2}]} {$k >= 0} {incr k -1} {
            if {![is_first_stage [lindex $chain $k] $flow(sync_first_stage)]} {
                set swap [lindex $chain $k]
                lset chain $k [lindex $chain end]
                lset chain end $swap
                break
            }
        }
    }
    if {[info exists flow(partition)]} {
        lset tails $i $chain
    } else {
        set body_length [llength [lindex $bodies $i]]
        lset bodies $i [lrange $chain 0 [expr {$body_length - 1}]]
        lset tails  $i [lrange $chain $body_length end]
    }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# A load pin or port moves to a new net; a tie cell left without loads goes
proc move_load {old_net new_net attach} {
    {*}$attach $new_net
    if {$old_net eq "NULL" || $old_net eq $new_net} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
    }
}

set crossings {}
set report [open $::env(REPORTS)/scan_chains.rpt w]
set lengths_file [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set i 0} {$i < $chains} {incr i} {
    set net [core_net_of_port "$flow(scan_in)\[$i\]"]
    foreach inst [lindex $bodies $i] {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [output_net $inst]
    }

    if {[info exists flow(partition)]} {
        # Into the partition's segment, and from it to the scan-out pad
        set partition [find_partition [lindex $flow(partition) 1]]
        set into [$partition findITerm "$flow(scan_in)\[$i\]"]
        set old [$into getNet]
        $into disconnect
        move_load $old $net [list $into connect]
        set net [[$partition findITerm "$flow(scan_out)\[$i\]"] getNet]
    }

    foreach inst [lindex $tails $i] {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [output_net $inst]
    }
    set chain [concat [lindex $bodies $i] [lindex $tails $i]]

    set out_net [core_net_of_port "$flow(scan_out)\[$i\]"]
    if {$out_net ne $net} {
        set bterm [$block findBTerm "$flow(scan_out)\[$i\]"]
        if {[$bterm getNet] eq $out_net} {
            $bterm disconnect
            move_load $out_net $net [list $bterm connect]
        } else {
            foreach iterm [$out_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "c2p"} {
                    $iterm disconnect
                    move_load $out_net $net [list $iterm connect]
                }
            }
        }
    }

    # Links between clock domains are timed only in shift, where every
    # flip-flop runs on the scan clock
    set previous ""
    foreach inst $chain {
        set domain [dict get $domain_of $inst]
        if {$previous ne "" && $domain ne [dict get $domain_of $previous]} {
            lappend crossings "chain $i: [$previous getName] ([dict get $domain_of $previous]) -> [$inst getName] ($domain)"
        }
        set previous $inst
    }

    set length [expr {[llength $chain] + [lindex $segment $i]}]
    puts $lengths_file [format "chain %d %d %d %d" $i $length [llength $chain] [lindex $segment $i]]
    puts $report "chain $i: [llength $chain] flip-flops here, [lindex $segment $i] in the partition"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    puts "SCAN chain $i: $length flip-flops ([llength $chain] here, [lindex $segment $i] in the partition)"
}
close $lengths_file
puts $report "links between clock domains: [llength $crossings]"
foreach crossing $crossings {
    puts $report "  $crossing"
}
close $report
puts "SCAN [llength $crossings] links between clock domains (reports/scan_chains.rpt)"

write_checkpoint_files
