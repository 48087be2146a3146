// ----------------------------------------------------------------------------
// ldpc_dec.f : decoder scan shift testbench files
// ----------------------------------------------------------------------------

-f tests/kit_models.f
tests/scan_shift/scan_shift_driver.sv
tests/scan_shift/ldpc_dec_scan_shift_tb.sv
