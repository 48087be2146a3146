# ----------------------------------------------------------------------------
# pdn.tcl : power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

# Supplies of cells, SRAMs, pads and the partition
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
if {[info exists flow(pads)]} {
    add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
    add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells: Metal1 rails under the straps of the top layers
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins $flow(grid_pins)

if {[info exists flow(core_ring)]} {
    dict with flow(core_ring) {
        add_pdn_ring -grid core_grid -layers $layers -widths $width -spacings $spacing \
            -core_offsets $offset -connect_to_pads
    }
}

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
set lower Metal1
foreach strap $flow(core_straps) {
    dict with strap {
        if {[info exists flow(core_ring)]} {
            add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset \
                -extend_to_core_ring
        } else {
            add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
        }
        add_pdn_connect -grid core_grid -layers [list $lower $layer]
        set lower $layer
    }
}

# ----------------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------------

dict with flow(sram_straps) {
    define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
    add_pdn_stripe -grid sram_grid -layer Metal5 -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_grid -layers [list Metal5 [lindex [lindex $flow(core_straps) 0] 1]]
}

# ----------------------------------------------------------------------------
# Partition: its TopMetal1 supply pins meet the top's TopMetal2 straps
# ----------------------------------------------------------------------------

if {[info exists flow(partition)]} {
    set master_name [lindex $flow(partition) 1]
    define_pdn_grid -name partition_grid -macro -cells [list $master_name] -voltage_domains CORE
    add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
}

pdngen
# The partition is fed at its pins, the top through its pads
foreach net {VDD VSS} {
    check_power_grid -net $net {*}$flow(grid_check)
}

write_checkpoint_files
