# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script, one level to a flat netlist
# ----------------------------------------------------------------------------

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)

set_thread_count $::env(THREADS)

# Libraries, slow corner first so that it sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach dir $::env(SYNTH_INCLUDES) {
    read_rtl -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The level's own effort and goal (tools.mk), then the inner stages, which
# guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
synthesize {*}$::env(SYNTH_OPTIONS) -stages $out_dir/stages

write_netlist $out_dir/$top.v

# Reports
report_cell_usage                > $out_dir/cell_usage.rpt
report_checks -path_count 5      > $out_dir/timing.rpt
report_wns                       > $out_dir/wns.rpt
report_tns                      >> $out_dir/wns.rpt
report_results                   > $out_dir/results.rpt

# Cell counts: logic cells leave out buffers, inverters stay in
set counts [dict create all 0 logic 0 buffers 0 ties 0 macros 0 pads 0 registers 0]
set areas  [dict create all 0.0 logic 0.0 macros 0.0 pads 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    if {$master in $::env(SYNTH_BLACKBOXES)} {
        continue
    }
    if {[string match sg13g2_IOPad* $master]} {
        set kind pads
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set kind macros
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {[regexp {^sg13g2_s?df|^sg13g2_dl} $master]} {
        dict incr counts registers
    }
    if {$kind ne "pads" && $kind ne "macros"} {
        dict incr counts all
        dict set areas all [expr {[dict get $areas all] + $area}]
        if {$kind eq "logic"} {
            dict set areas logic [expr {[dict get $areas logic] + $area}]
        }
    } else {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
}
set report [open $out_dir/cell_counts.rpt w]
puts $report [format "%-34s %10s %14s" "Cells of $top" count "area (um2)"]
puts $report [format "%-34s %10d %14.1f" "standard cells, all"          [dict get $counts all]   [dict get $areas all]]
puts $report [format "%-34s %10d %14.1f" "logic (no buffers or ties)"   [dict get $counts logic] [dict get $areas logic]]
puts $report [format "%-34s %10d" "buffers"   [dict get $counts buffers]]
puts $report [format "%-34s %10d" "tie cells" [dict get $counts ties]]
puts $report [format "%-34s %10d" "registers" [dict get $counts registers]]
puts $report [format "%-34s %10d %14.1f" "macros" [dict get $counts macros] [dict get $areas macros]]
puts $report [format "%-34s %10d %14.1f" "pads"   [dict get $counts pads]   [dict get $areas pads]]
close $report
