# ----------------------------------------------------------------------------
# partition_diodes.tcl : antenna diodes beside the partition's inputs
# ----------------------------------------------------------------------------

# The router's antenna repair judged the nets into the partition's pins
# clean, where check_antennas found a Metal4 ratio of 878 (limit 200) on
# one of them, so every input pin of the partition gets a diode just outside
# its halo before global routing.
set block   [ord::get_db_block]
set diode   [[ord::get_db] findMaster $flow(antenna_cell)]
set part    ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $flow(partition) 1]} {
        set part $inst
    }
}
if {$part eq ""} {
    error "partition_diodes.tcl: no instance of [lindex $flow(partition) 1]"
}
set outline [$part getBBox]
set reach   [ord::microns_to_dbu [expr {$flow(macro_halo) + 2.0}]]
set count   0

foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Out through the nearest edge of the partition
    set distances [list \
        [expr {$x - [$outline xMin]}] west \
        [expr {[$outline xMax] - $x}] east \
        [expr {$y - [$outline yMin]}] south \
        [expr {[$outline yMax] - $y}] north]
    set side [lindex [lsort -stride 2 -integer $distances] 1]
    switch $side {
        west  { set x [expr {[$outline xMin] - $reach}] }
        east  { set x [expr {[$outline xMax] + $reach}] }
        south { set y [expr {[$outline yMin] - $reach}] }
        north { set y [expr {[$outline yMax] + $reach}] }
    }

    set name "partition_diode_[incr count]"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
global_connect
puts "DIODES $count antenna diodes beside the inputs of [$part getName]"
