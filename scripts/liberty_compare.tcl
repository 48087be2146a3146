# ----------------------------------------------------------------------------
# liberty_compare.tcl : endpoint slacks of one level on one Liberty set
# ----------------------------------------------------------------------------

source $::env(FLOW_CONFIG)

set level  $::env(LEVEL)
set check  $::env(CHECK)
set output $::env(OUTPUT)
set side   [dict get {setup max hold min} $check]

# A missing input ends the session with an error, so that make fails
set libs $::env(LIBS)
foreach file [concat $libs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "input $file is missing or empty"
    }
}

# ============================================================================
# Design
# ============================================================================

# The Liberty comes first, so that a partition that the netlist also defines
# as a module links to its timing model
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

if {$::env(PARTITION) ne ""} {
    set partition [get_cells -hierarchical -quiet -filter "ref_name == $::env(PARTITION)"]
    if {[llength $partition] != 1 || [get_property $partition is_hierarchical]} {
        error "$::env(PARTITION) is not one instance linked to its timing model"
    }
}

read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "annotation report not understood: [string trim $annotation]"
}

# The hand-off constraints name the slow corner's library in each driving
# cell. The name is left out, so that the cell of the Liberty read drives.
set file [open $::env(SDC)]
set constraints [regsub -all -- {-library \S+ } [read $file] {}]
close $file
file mkdir [file dirname $output]
set sdc [file rootname $output].sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $sdc

# 5% on-chip variation, as sign-off times
set_timing_derate -early [expr {1.0 - $flow(ocv)}]
set_timing_derate -late  [expr {1.0 + $flow(ocv)}]

# ============================================================================
# Worst slack at every endpoint
# ============================================================================

set worst [dict create]
foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "slack at $endpoint not understood: $slack"
    }
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
}
if {[dict size $worst] == 0} {
    error "no $check path in $level"
}

set table [open $output.new w]
puts $table "# $level $check, $unannotated drivers without parasitics, libraries: $libs"
dict for {endpoint value} $worst {
    puts $table [join [list $endpoint {*}$value] \t]
}
close $table
file rename -force $output.new $output

puts "$level $check: [dict size $worst] endpoints, worst slack [format %.3f [worst_slack -$side]] ns"
