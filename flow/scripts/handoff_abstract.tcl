# ----------------------------------------------------------------------------
# handoff_abstract.tcl : LEF abstract of the whole die
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
