# ----------------------------------------------------------------------------
# handoff_timing.tcl : the chip's timing model at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

# The routed clock tree's own delays
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

write_timing_model -corner $::env(CORNER) -library_name $::env(LEVEL)_$::env(CORNER) \
    $::env(OUT)_$::env(CORNER).lib
