// ----------------------------------------------------------------------------
// madras_rx.f : chip reset testbench files
// ----------------------------------------------------------------------------

-f tests/kit_models.f
tests/reset_x/madras_rx_reset_x_tb.sv
