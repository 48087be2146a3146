# ----------------------------------------------------------------------------
# views.tcl : the routed partition's LEF and a timing view of one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

extract_routed [file dirname $::env(OUT)]/views_$::env(CORNER).spef

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -corner $::env(CORNER) -library_name $::env(LEVEL)_$::env(CORNER) \
    $::env(OUT)_$::env(CORNER).lib
