# ----------------------------------------------------------------------------
# load.tcl : read the kit, the level's settings and its last checkpoint
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
source $::env(FLOW_CONFIG)

# Views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# One corner alone where a view is written for it, else slow and fast
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# Design
if {[string match *.v $::env(IN)]} {
    read_verilog $::env(IN)
    link_design $::env(LEVEL)
} else {
    read_db $::env(IN)
}

# Stages behind the clock tree read the port budgets against its arrivals
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
set_mode flow
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Once the tree stands, the repairs also see hold and removal in the other
# modes that the level's settings name, one scene a corner, since those
# modes clock some registers from other sources
if {[info exists ::clock_tree_built] && [info exists ::flow(hold_modes)]} {
    foreach mode $::flow(hold_modes) {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC)
        unset ::SIGNOFF_MODE
        set_mode $mode
        set_propagated_clock [all_clocks]
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::env(LIBS_[string toupper $corner])
        }
    }
    set_mode flow
}
source $::env(RC_TCL)
set_dont_use $::flow(dont_use)

# 5% on-chip variation on cells and nets, early and late
set_timing_derate -early [expr {1.0 - $::flow(ocv)}]
set_timing_derate -late  [expr {1.0 + $::flow(ocv)}]

proc write_checkpoint_files {} {
    write_db  $::env(OUT).odb
    write_def $::env(OUT).def
}

# Setup at the slow corner, and hold at each corner once the tree stands
proc report_stage_timing {name} {
    set file $::env(REPORTS)/$name.timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $file
    set wns [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    set lines [list [format "TIMING %s %s slow setup: worst slack %.3f ns, TNS %.3f ns" $::env(LEVEL) $name $wns $tns]]
    if {[info exists ::clock_tree_built]} {
        foreach corner $::corners {
            report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded >> $file
            set wns [worst_slack -min -corner $corner]
            set tns [total_negative_slack -min -corner $corner]
            lappend lines [format "TIMING %s %s %s hold: worst slack %.3f ns, TNS %.3f ns" $::env(LEVEL) $name $corner $wns $tns]
        }
    }
    set out [open $file a]
    foreach line $lines {
        puts $out $line
        puts $line
    }
    close $out
}
