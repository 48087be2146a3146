// ----------------------------------------------------------------------------
// madras_rx.f : chip scan shift testbench files
// ----------------------------------------------------------------------------

-f tests/kit_models.f
tests/scan_shift/bondpad_70x70.sv
tests/scan_shift/scan_shift_driver.sv
tests/scan_shift/madras_rx_scan_shift_tb.sv
