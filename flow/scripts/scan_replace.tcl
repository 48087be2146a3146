# ----------------------------------------------------------------------------
# scan_replace.tcl : swap flip-flops for scan flip-flops
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan_lib.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# Each plain flip-flop gets the scan cell that keeps its outputs. The scan cell
# has two more pins, so the instance is made anew under its own name.
set scan_masters [dict create \
    sg13g2_dfrbpq_1 $flow(scan_cell) \
    sg13g2_dfrbpq_2 $flow(scan_cell) \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set enable_net [core_net_of_port $flow(scan_enable)]
set swapped    [dict create]
set kept       0

foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]

    # Flip-flops that synthesis already took as scan cells keep their master
    if {[is_scan_flop $inst]} {
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] disconnect
        incr kept
        continue
    }
    if {![dict exists $scan_masters $old_master]} {
        continue
    }

    set name   [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set master [$db findMaster [dict get $scan_masters $old_master]]
    set inst   [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    dict incr swapped "$old_master -> [$master getName]"
}

set report [open $::env(REPORTS)/scan_replace.rpt w]
foreach {swap count} $swapped {
    puts $report [format "%-40s %8d" $swap $count]
}
puts $report [format "%-40s %8d" "scan cells kept from synthesis" $kept]
close $report
puts "SCAN replaced [expr [join [dict values $swapped] +]+0] flip-flops, kept $kept scan cells"

write_checkpoint_files
