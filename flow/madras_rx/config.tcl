# ----------------------------------------------------------------------------
# config.tcl : layout settings of the chip top
# ----------------------------------------------------------------------------

# Cells and timing
set flow(dont_use)      {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set flow(ocv)           0.05
set flow(site)          CoreSite
set flow(signal_layers) {Metal1 Metal5}
set flow(supply_layer)  TopMetal2

# Outline: core from the first synthesis at 52% flat utilization, with the
# pad ring, bond pads and seal ring around it (derivation in the specification)
set flow(die_width)     3200.0
set flow(die_height)    3200.0
set flow(core_margin)   360.0
set flow(utilization)   {0.52 0.02}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

set flow(io_offset)     140.0
set flow(pad_width)     80.0
set flow(pad_height)    180.0
set flow(bondpad)       bondpad_70x70
set flow(bondpad_size)  70.0
set flow(bondpad_shift) 5.0
set flow(io_fillers)    {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
                         sg13g2_Filler400 sg13g2_Filler200}

# Twenty leads a side; west and east from south to north, north and south
# from west to east. Clocks sit at the centre of their side.
set flow(pads) {
    west {
        u_pad_afe_data_0  u_pad_afe_data_1  u_pad_afe_data_2  u_pad_afe_data_3
        u_pad_afe_data_4  u_pad_afe_data_5  u_pad_iovss_w1    u_pad_vss_w1
        u_pad_afe_phase_0 u_pad_afe_clk     u_pad_afe_frame   u_pad_afe_phase_1
        u_pad_vdd_w1      u_pad_iovdd_w1    u_pad_afe_data_6  u_pad_afe_data_7
        u_pad_afe_data_8  u_pad_afe_data_9  u_pad_afe_data_10 u_pad_afe_data_11
    }
    east {
        u_pad_host_data_0 u_pad_host_data_1 u_pad_host_data_2 u_pad_host_data_3
        u_pad_iovss_e1    u_pad_vss_e1      u_pad_host_valid  u_pad_host_phase_0
        u_pad_host_ready  u_pad_host_clk    u_pad_host_last   u_pad_host_phase_1
        u_pad_host_error  u_pad_vdd_e1      u_pad_iovdd_e1    u_pad_host_data_4
        u_pad_host_data_5 u_pad_host_data_6 u_pad_host_data_7 -
    }
    north {
        -                 u_pad_vdd_n1      u_pad_vss_n1      u_pad_iovdd_n1
        u_pad_iovss_n1    u_pad_spi_cs_n    u_pad_spi_sclk    u_pad_spi_mosi
        u_pad_spi_miso    u_pad_clk         u_pad_rst_n       u_pad_irq
        u_pad_vdd_n2      u_pad_vss_n2      u_pad_iovdd_n2    u_pad_iovss_n2
        u_pad_vdd_n3      u_pad_vss_n3      -                 -
    }
    south {
        u_pad_vdd_s1      u_pad_vss_s1      u_pad_iovdd_s1    u_pad_iovss_s1
        u_pad_scan_in_0   u_pad_scan_in_1   u_pad_scan_in_2   u_pad_scan_in_3
        u_pad_vdd_s2      u_pad_vss_s2      u_pad_scan_en     u_pad_test_mode
        u_pad_scan_out_0  u_pad_scan_out_1  u_pad_scan_out_2  u_pad_scan_out_3
        u_pad_iovdd_s2    u_pad_iovss_s2    u_pad_vdd_s3      u_pad_vss_s3
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition stands in the south-east corner of the core
set flow(partition)     {u_ldpc ldpc_dec}

# One column of facing pairs east of the front-end strip, from north to south.
# The upper macro of a pair faces its pins down, the lower one up, both into a
# channel that holds their port logic.
set flow(macro_halo)          20.0
set flow(column_side)         west
set flow(column_offset)       200.0
set flow(column_top_space)    0.0
set flow(column_bottom_space) 0.0
set flow(macros) {
    {u_fb_a0   RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    {space 130.0}
    {u_fb_a1   RM_IHPSG13_1P_512x64_c2_bm_bist MX}
    {band}
    {u_fb_b0   RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    {space 130.0}
    {u_fb_b1   RM_IHPSG13_1P_512x64_c2_bm_bist MX}
    {band}
    {u_fb_c0   RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    {space 130.0}
    {u_fb_c1   RM_IHPSG13_1P_512x64_c2_bm_bist MX}
    {band}
    {u_fft_buf RM_IHPSG13_1P_512x64_c2_bm_bist R0}
    {space 130.0}
    {u_est_mem RM_IHPSG13_1P_256x64_c2_bm_bist MX}
}

# ----------------------------------------------------------------------------
# Power grid: core ring and straps on the two top metals, Metal5 over SRAMs
# ----------------------------------------------------------------------------

# Ring and straps over 5 um wide keep 5 um from their TopMetal2 neighbours
set flow(grid_pins)     {}
set flow(grid_check)    {-dont_require_terminals}
set flow(core_ring)     {layers {TopMetal2 TopMetal1} width 10.0 spacing 5.0 offset 4.5}
set flow(core_straps)   {
    {layer TopMetal1 width 2.2 pitch 75.6 offset 13.6}
    {layer TopMetal2 width 2.2 pitch 75.6 offset 13.6}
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

# Spares for metal-only ECOs, placed after the scan stitch: 42 clusters of 14
# cells, about 1% of the top's cells, spread over the modules that they serve.
# A tie cell holds at most the Liberty's fanout limit of inputs.
set flow(spare_prefix)    spare
set flow(spare_tie)       sg13g2_tielo
set flow(spare_tie_loads) 8
set flow(spare_rounds)    20
set flow(spare_cluster) {
    sg13g2_nand2_1 2
    sg13g2_nor2_1  2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1
    sg13g2_mux2_1  1
    sg13g2_xor2_1  1
    sg13g2_dfrbp_1 1
    sg13g2_buf_2   1
    sg13g2_buf_4   1
    sg13g2_inv_1   1
    sg13g2_inv_4   1
}
set flow(spare_regions) {
    estimator {u_core.u_estimator_path}              24
    control   {u_core.u_frame_ctrl u_core.u_spi_regs} 10
    host      {u_core.u_host_if}                      8
}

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

# Shift clocks the front end and the SPI logic from clk, whose inputs then
# need hold repair of their own
set flow(hold_modes)       {shift}

# Scan: each chain runs through the top's flip-flops into one partition segment
set flow(scan_cell)        sg13g2_sdfrbpq_1
set flow(scan_chains)      4
set flow(scan_balance)     0.05
set flow(scan_band)        40.0
set flow(scan_in)          scan_in
set flow(scan_out)         scan_out
set flow(scan_enable)      scan_en
set flow(test_mode)        test_mode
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
set flow(case_ports)         {test_mode}
set flow(pad_reach)          300.0

# GDS: cells of the kit that have no layout of their own
set flow(gds_allow_empty)    {RM_IHPSG13_[12]P_BITKIT_.*}
set flow(gds_macro_cells)    {RM_IHPSG13_.*|ldpc_dec}
