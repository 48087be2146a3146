# ----------------------------------------------------------------------------
# spef.tcl : extracted parasitics of the final database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/extract.tcl

extract_routed $::env(SPEF)
