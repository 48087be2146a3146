# ----------------------------------------------------------------------------
# handoff_timing.tcl : the chip's timing model at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

# The routed clock tree's own delays
set_propagated_clock [all_clocks]
extract_routed $::env(REPORTS)/timing_$::env(CORNER).spef

write_timing_model -corner $::env(CORNER) -library_name $::env(LEVEL)_$::env(CORNER) \
    $::env(OUT)_$::env(CORNER).lib
