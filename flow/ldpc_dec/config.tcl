# ----------------------------------------------------------------------------
# config.tcl : layout settings of the LDPC decoder partition
# ----------------------------------------------------------------------------

# Cells and timing
set flow(dont_use)      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set flow(ocv)           0.05
set flow(site)          CoreSite
set flow(signal_layers) {Metal1 Metal5}
set flow(supply_layer)  TopMetal1

# Outline, from the first synthesis at 55% (derivation in the specification)
set flow(die_width)     1100.0
set flow(die_height)    2040.0
set flow(core_margin)   3.78
set flow(utilization)   {0.55 0.03}

# Macros: one column against the east side, from north to south, each with the
# edge that its pins face. Pin edges face the lane bands; the backs of the two
# LLR macros face each other across one double halo.
set flow(macro_halo)    20.0
set flow(macros) {
    {u_msg0 RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    {band}
    {u_llr0 RM_IHPSG13_2P_512x32_c2_bm_bist MX}
    {space 40.0}
    {u_llr1 RM_IHPSG13_2P_512x32_c2_bm_bist R0}
    {band}
    {u_msg1 RM_IHPSG13_1P_512x64_c2_bm_bist MX}
}
set flow(column_side)         east
set flow(column_offset)       0.0
set flow(column_top_space)    0.0
set flow(column_bottom_space) 0.0

# Pins: data ports face the top's estimator column, decoded bytes face host_if
set flow(pin_layers) {Metal3 Metal2}
set flow(pin_sides) {
    left:*       {clk rst_n scan_en test_mode scan_in* scan_out* llr_* post_* ctl_* bist_*}
    top:0-300    {dec_*}
}

# Power grid: rails on Metal1, Metal5 straps over the SRAMs, TopMetal1 straps
# with the partition's supply pins
set flow(grid_pins)     {TopMetal1}
set flow(grid_check)    {}
set flow(core_straps)   {
    {layer TopMetal1 width 2.2 pitch 75.6 offset 13.6}
}
set flow(sram_straps)   {width 2.0 pitch 20.0 offset 6.0}

# Placement
set flow(place_density) 0.60

# Scan
set flow(scan_cell)        sg13g2_sdfrbpq_1
set flow(scan_chains)      4
set flow(scan_balance)     0.05
set flow(scan_band)        40.0
set flow(scan_in)          scan_in
set flow(scan_out)         scan_out
set flow(scan_enable)      scan_en
set flow(sync_first_stage) {*stage1*}
