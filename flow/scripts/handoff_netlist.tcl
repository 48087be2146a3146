# ----------------------------------------------------------------------------
# handoff_netlist.tcl : netlist with supplies, and constraints by mode
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

write_verilog -include_pwr_gnd $::env(OUT).pg.v

# Each mode's constraints as load.tcl reads them, on the routed clock tree
foreach mode $::env(MODES) {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC)
    unset ::SIGNOFF_MODE
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $::env(OUT)_$mode.sdc
}
