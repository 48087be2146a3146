# ----------------------------------------------------------------------------
# madras_rx.sdc : chip constraints for the func, mbist and shift modes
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
    error "madras_rx.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]

# Scan shift runs clk at 25 MHz from the same pad
if {$functional} {
    set clk_period 8.333
} else {
    set clk_period 40.0
}

# The tester drives and strobes its ports within 40% of the clk period
set tester_ns [expr {0.40 * $clk_period}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

# test_mode puts the front-end and SPI registers on clk, so their own clocks
# exist only in the functional modes
if {$functional} {
    create_clock -name afe_clk  -period 104.167 [get_ports afe_clk]
    create_clock -name spi_sclk -period 100.0   [get_ports spi_sclk]
}

# host_clk is the divider's output forwarded on its own pad, and the east
# interface is timed against it at the pin
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 4 [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Modes
# ============================================================================

# func and mbist hold the test controls low, and shift raises test_mode so
# that every register is on clk. scan_en stays free in shift, so that shift
# and capture paths are timed together. The flow's own mode leaves scan_en
# free too, so that scan paths get their hold repair.
if {$mode in {func mbist}} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$functional} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# The timer takes both clocks through a clock mux whatever its select, and
# synthesis carries no case value through a cell, so the arc of the input
# that test_mode leaves unselected is cut in the clock muxes (cell u_mux of
# the wrapper) and in the reset synchronizers' bypass muxes (u_bypass)
set test_muxes [get_cells -hier {*u_mux *u_bypass}]
if {$functional} {
    set_disable_timing -from A1 -to X $test_muxes
} else {
    set_disable_timing -from A0 -to X $test_muxes
}

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ============================================================================
# West: front end, against afe_clk at its pin
# ============================================================================

set afe_inputs [get_ports {afe_data* afe_phase* afe_frame}]

if {$functional} {
    set_input_delay -clock afe_clk -max 45.0 $afe_inputs
    set_input_delay -clock afe_clk -min  5.0 $afe_inputs
} else {
    # In shift the tester changes every functional input once a period, at
    # 40% of it, so each is stable from then to the next period's 40%
    set_input_delay -clock clk -max $tester_ns $afe_inputs
    set_input_delay -clock clk -min $tester_ns $afe_inputs
}

# ============================================================================
# North: SPI, against spi_sclk at its pin
# ============================================================================

set spi_inputs [get_ports {spi_cs_n spi_mosi}]

if {$functional} {
    set_input_delay  -clock spi_sclk -max 45.0 $spi_inputs
    set_input_delay  -clock spi_sclk -min  0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]
} else {
    set_input_delay  -clock clk -max $tester_ns $spi_inputs
    set_input_delay  -clock clk -min $tester_ns $spi_inputs
    set_output_delay -clock clk -max $tester_ns [get_ports spi_miso]
    set_output_delay -clock clk -min 0.0        [get_ports spi_miso]
}

# ============================================================================
# North: reset and interrupt
# ============================================================================

if {$functional} {
    # rst_n is asynchronous. Its release must reach the reset synchronizers
    # and the SPI registers within one clk period.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]

    # irq is a level that the host reads without a clock, so its path from
    # the register through the pad is bounded to one clk period in place of
    # a capture edge
    set_output_delay -clock clk -max 0.0 [get_ports irq]
    set_output_delay -clock clk -min 0.0 [get_ports irq]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_ports irq]
} else {
    set_input_delay  -clock clk -max $tester_ns [get_ports rst_n]
    set_input_delay  -clock clk -min $tester_ns [get_ports rst_n]
    set_output_delay -clock clk -max $tester_ns [get_ports irq]
    set_output_delay -clock clk -min 0.0        [get_ports irq]
}

# ============================================================================
# East: host interface, against the forwarded host_clk at its pin
# ============================================================================

set host_outputs [get_ports {host_data* host_valid host_last host_phase* host_error}]

set_output_delay -clock host_clk -max 14.0 $host_outputs
set_output_delay -clock host_clk -min -2.0 $host_outputs
set_input_delay  -clock host_clk -max 15.0 [get_ports host_ready]
set_input_delay  -clock host_clk -min  0.0 [get_ports host_ready]

# The east outputs change on the clk edge one cycle after the edge that
# raises host_clk, so the host samples them three clk cycles after launch
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $host_outputs

# Each value then stays until one clk cycle after the next host_clk edge, so
# its hold check is against the host_clk edge one clk cycle before its launch
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $host_outputs

# host_ready is sampled three clk cycles after the edge that raises host_clk
set_multicycle_path -setup -end 3 -from [get_ports host_ready] -to [get_clocks clk]

# The hold check stays on the clk edge that raises host_clk
set_multicycle_path -hold -end 2 -from [get_ports host_ready] -to [get_clocks clk]

# ============================================================================
# South: scan, against clk at the pin
# ============================================================================

set_input_delay -clock clk -max $tester_ns [get_ports scan_in*]
set_input_delay -clock clk -min 0.0        [get_ports scan_in*]

if {$mode in {shift flow}} {
    set_input_delay -clock clk -max $tester_ns [get_ports scan_en]
    set_input_delay -clock clk -min 0.0        [get_ports scan_en]
}

set_output_delay -clock clk -max $tester_ns [get_ports scan_out*]
set_output_delay -clock clk -min 0.0        [get_ports scan_out*]

if {$functional} {
    # scan_out is read only while shifting. Outside shift it shows the last
    # register of a chain, a functional register whose value the interface
    # specification gives no meaning at the pin in func or mbist
    set_false_path -to [get_ports scan_out*]
}

# ============================================================================
# Crossings
# ============================================================================

# Every crossing goes through a synchronizer or carries data that a
# synchronized pointer or toggle qualifies. Each is bounded to one clk period,
# so that a Gray pointer changes one bit at a time and held data settles
# before its qualifier arrives. Hold does not apply between unrelated clocks.
if {$functional} {
    # Sample FIFO: Gray write pointer and the words that it qualifies
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks afe_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks clk]

    # Sample FIFO: Gray read pointer, and the clk domain's reset into the
    # afe_clk synchronizer
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks afe_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks afe_clk]

    # SPI: request toggles and the words that they carry
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

    # SPI: read data, fetched during the transfer's second byte
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}
