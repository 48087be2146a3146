# ----------------------------------------------------------------------------
# port_buffers.tcl : a buffer at each switching port, then repair
# ----------------------------------------------------------------------------

# Buffer of a port: the single load of an input's net, or the single driver
# of an output's net, and a buffer cell
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        return "NULL"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return "NULL"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return "NULL"
    }
    return $inst
}

# A port whose net no cell switches: no load on an input, a tie cell or no
# driver on an output
proc port_is_constant {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        return 1
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
            }
        }
        return 1
    }
    return 0
}

set block [ord::get_db_block]

# Every input and output but the clock
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer_cell)

# Inputs under case analysis, which buffer_ports leaves out, get one by hand,
# kept from later repair by dont_touch
set by_hand {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq $flow(clock) || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    if {[port_is_constant $bterm] || [port_buffer_of $bterm] ne "NULL"} {
        continue
    }
    set net_name [[$bterm getNet] getName]
    set buffer [insert_buffer -buffer_cell $flow(port_buffer_cell) -net $net_name \
        -buffer_name ${name}_port_buffer -net_name ${name}_port_net]
    set_dont_touch $buffer
    lappend by_hand $name
}

# Ports still without a buffer
set missing {}
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq $flow(clock) || [port_is_constant $bterm]} {
        continue
    }
    if {[port_buffer_of $bterm] eq "NULL"} {
        lappend missing $name
    } else {
        incr buffered
    }
}
puts "PORTS $::env(LEVEL): $buffered buffered, [llength $by_hand] of them by hand ($by_hand),\
 [llength $missing] without a buffer ($missing)"

# Slew and capacitance with margins for the routed wires, which go round the
# macro column where placement estimates run straight across it
repair_design -cap_margin $flow(repair_cap_margin) -slew_margin $flow(repair_slew_margin) \
    -max_wire_length $flow(repair_wire_length)
