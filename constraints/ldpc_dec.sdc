# ----------------------------------------------------------------------------
# ldpc_dec.sdc : decoder partition constraints for every mode
# ----------------------------------------------------------------------------

# Mode: sign-off names func, mbist or shift, and the flow takes its own
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func mbist shift flow}} {
    error "ldpc_dec.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]

# Scan shift runs clk at 25 MHz
if {$functional} {
    set clk_period 8.333
} else {
    set clk_period 40.0
}

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Modes
# ============================================================================

# func and mbist hold the test controls low, and shift raises test_mode. The
# flow leaves scan_en free, and so does shift, so that shift and capture
# paths are timed together.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$functional} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# Synthesis carries no case value through a cell, so the arc of the reset
# synchronizer's bypass mux (u_bypass) that test_mode leaves unselected is cut
set test_muxes [get_cells -hier *u_bypass]
if {$functional} {
    set_disable_timing -from A1 -to X $test_muxes
} else {
    set_disable_timing -from A0 -to X $test_muxes
}

# ============================================================================
# Boundary
# ============================================================================

# The top drives each pin from a buffer or flop, and loads it with about
# 300 um of wire and a flop
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Budgets count from the mean clock arrival at this level's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but clk, scan_en and test_mode is registered on both sides of
# the boundary, and rst_n leaves the top's synchronizer on a clk edge. The
# top's register and its wire to the pin take at most 30% of the period,
# which leaves 70% inside for the pin's own path and reset tree.
set boundary_ns [expr {0.30 * $clk_period}]

set boundary_inputs [get_ports {
    rst_n ctl_soft_rst ctl_start ctl_rate* ctl_zw* ctl_max_iter* ctl_output ctl_phase*
    llr_wr_en llr_wr_addr* llr_wr_data* post_rd_en post_rd_addr* dec_ready
    bist_en bist_port bist_men bist_wen bist_ren bist_addr* bist_pattern* bist_clear scan_in*
}]
set boundary_outputs [all_outputs]

set_input_delay  {*}$outside -max $boundary_ns $boundary_inputs
set_input_delay  {*}$outside -min 0.0          $boundary_inputs
set_output_delay {*}$outside -max $boundary_ns $boundary_outputs
set_output_delay {*}$outside -min 0.0          $boundary_outputs

# scan_en comes unregistered from its pad: 40% of the period outside the
# chip, then the pad and the top's buffer tree, taken as another 10%
if {$mode in {shift flow}} {
    set scan_enable_ns [expr {0.50 * $clk_period}]
    set_input_delay {*}$outside -max $scan_enable_ns [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0             [get_ports scan_en]
}
