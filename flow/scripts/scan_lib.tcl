# ----------------------------------------------------------------------------
# scan_lib.tcl : queries shared by the scan steps and checks
# ----------------------------------------------------------------------------

# The core-side net of a port: behind its pad at the top, the port's own net
# in the partition
proc core_net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the design"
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

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# A flip-flop clocked on the falling edge: an odd number of inverters between
# its clock pin and the first driver that is no buffer or inverter
proc is_falling_edge {inst} {
    set inversions 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $cell]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$inversions % 2}]
}

proc find_partition {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            return $inst
        }
    }
    error "no instance of $master_name"
}
