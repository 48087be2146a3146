# ----------------------------------------------------------------------------
# equiv_netlist.tcl : laypnr script, a checkpoint's netlist as Verilog
# ----------------------------------------------------------------------------

read_db $::env(EQUIV_ODB)

set block [ord::get_db_block]

# Ports that the reference leaves out, such as the scan outputs, go from this
# copy alone; their nets stay as internal wires
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVE_PORTS) {
        if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "EQUIV removed $removed ports: $::env(EQUIV_REMOVE_PORTS)"

write_verilog $::env(EQUIV_NETLIST)
