# ----------------------------------------------------------------------------
# gds.tcl : stream the final database with the kit's cell layouts
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/load.tcl

# Macros stay empty here and get their layouts in gds_merge.py, one tree
# each, because the SRAM files share subcell names
write_gds -tech $::env(LAYER_TECH) -layer_map $::env(LAYER_MAP) -cells $::env(CELL_GDS) \
    -allow_empty "$flow(gds_allow_empty)|$flow(gds_macro_cells)" $::env(GDS_OUT)
