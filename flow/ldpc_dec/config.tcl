# ----------------------------------------------------------------------------
# config.tcl : layout settings of the LDPC decoder partition
# ----------------------------------------------------------------------------

# Cells and timing. Repair uses no buffer or inverter of the smallest size,
# whose load limit the wires round the macro column exceed once routed.
set flow(dont_use)      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
                         sg13g2_buf_1 sg13g2_inv_1}
set flow(ocv)           0.05
set flow(site)          CoreSite

# Signals from Metal2 up. The router keeps Metal1 wires only the narrow
# spacing from an SRAM's obstruction, where the kit's rule M1.e asks for the
# wide one from the metal at the macro's edge.
set flow(signal_layers) {Metal2 Metal5}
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

# Placement: the reset synchronizers' outputs get trees of their own
set flow(place_density)      0.60
set flow(corner_room)        {60.0 60.0}
set flow(reset_driver)       *u_bypass
set flow(tree_fanout)        8
set flow(tree_leaf_cell)     sg13g2_buf_4
set flow(tree_cell)          sg13g2_buf_8
set flow(place_setup_margin) 0.0

# Ports: a buffer at each, then repair with margins for the routed wires
set flow(port_buffers)       1
set flow(port_buffer_cell)   sg13g2_buf_4
set flow(repair_cap_margin)  25
set flow(repair_slew_margin) 10
set flow(repair_wire_length) 400

# Clock tree: leaves within the fanout limit, skew bounded within the
# level's share of the chip's budget
set flow(clock)            clk
set flow(cts_cluster_size) 8
set flow(cts_max_skew)     0.25
set flow(cts_ndr)          none
set flow(cts_setup_margin) 0.1

# Hold: delay cells of one kind, with a margin for the SRAMs' data pins
set flow(hold_margin)      0.1
set flow(hold_dont_use)    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Scan
set flow(scan_cell)        sg13g2_sdfrbpq_1
set flow(scan_chains)      4
set flow(scan_balance)     0.05
set flow(scan_band)        40.0
set flow(scan_in)          scan_in
set flow(scan_out)         scan_out
set flow(scan_enable)      scan_en
set flow(sync_first_stage) {*stage1*}

# Routing: capacity kept back by layer, and antenna diodes
set flow(route_adjustments)  {Metal2 0.35 Metal3 0.4 Metal4 0.0 Metal5 0.0}
set flow(route_iterations)   100
set flow(route_setup_margin) 0.05
set flow(route_time_limit)   3600
set flow(antenna_cell)       sg13g2_antennanp
set flow(antenna_margin)     10
set flow(filler_cells)       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction: wire capacitance by corner, as sign-off scales its one nominal
# extraction (max at slow, min at fast), and the sign-off modes that the
# timing reports give
set flow(rc_scale)           {slow 1.12 typ 1.0 fast 0.88}
set flow(report_modes)       {func mbist shift}

# ECO on the extracted final layout: rounds of repair and routing, and the
# margins of the repairs
set flow(eco_rounds)         2
set flow(eco_setup_margin)   0.05
set flow(eco_hold_margin)    0.02
set flow(eco_slew_margin)    10
set flow(eco_cap_margin)     10

# GDS: cells of the kit that have no layout of their own
set flow(gds_allow_empty)    {RM_IHPSG13_[12]P_BITKIT_.*}
set flow(gds_macro_cells)    {RM_IHPSG13_.*}
