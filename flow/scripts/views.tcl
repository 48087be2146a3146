# ----------------------------------------------------------------------------
# views.tcl : the routed partition's LEF and a timing view of one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
}
write_timing_model -corner $::env(CORNER) -library_name $::env(LEVEL)_$::env(CORNER) \
    $::env(OUT)_$::env(CORNER).lib
