// ----------------------------------------------------------------------------
// ldpc_dec.f : decoder reset testbench files
// ----------------------------------------------------------------------------

-f tests/kit_models.f
tests/reset_x/ldpc_dec_reset_x_tb.sv
