// ----------------------------------------------------------------------------
// models.f : kit cell and pad models, SRAM fault models
// ----------------------------------------------------------------------------

// The kit's cell and pad models, with this folder's SRAM models in place of its own
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tests/bist_faults/bist_fault_pkg.sv
tests/bist_faults/bist_fault_sram.sv
tests/bist_faults/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tests/bist_faults/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tests/bist_faults/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
