# ----------------------------------------------------------------------------
# gds.tcl : stream the final database with the layouts of its cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

# The kit's SRAM layouts hold their bit cells as empty cells
write_gds -tech $::env(LAYER_TECH) -layer_map $::env(LAYER_MAP) -cells $::env(CELL_GDS) \
    -allow_empty $flow(gds_allow_empty) $::env(GDS_OUT)
