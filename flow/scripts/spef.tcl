# ----------------------------------------------------------------------------
# spef.tcl : extracted parasitics of the final database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
