{
  "top": "madras_rx",
  "files": [
    "rtl/frame_range_pkg.sv",
    "rtl/lib/cdc_sync.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_mux_inverted.sv",
    "rtl/lib/mbist_collar.sv",
    "rtl/lib/sram_sp_256x64.sv",
    "rtl/lib/sram_sp_512x64.sv",
    "rtl/lib/sram_tp_512x32.sv",
    "rtl/ldpc/ldpc_base_rom.sv",
    "rtl/ldpc/ldpc_shift_split.sv",
    "rtl/ldpc/ldpc_edge_gen.sv",
    "rtl/ldpc/ldpc_hazard.sv",
    "rtl/ldpc/ldpc_rotate.sv",
    "rtl/ldpc/ldpc_edge_buffer.sv",
    "rtl/ldpc/ldpc_lane.sv",
    "rtl/ldpc/ldpc_dec.sv",
    "rtl/frontend/afe_capture.sv",
    "rtl/frontend/sample_fifo.sv",
    "rtl/frontend/impulse_detect.sv",
    "rtl/frontend/cp_remove.sv",
    "rtl/frontend/fft_twiddle.sv",
    "rtl/frontend/fft_butterfly.sv",
    "rtl/frontend/fft_write_queue.sv",
    "rtl/frontend/fft_buf_arbiter.sv",
    "rtl/frontend/fft_engine.sv",
    "rtl/frontend/front_end.sv",
    "rtl/frame_store.sv",
    "rtl/chan_est.sv",
    "rtl/demapper.sv",
    "rtl/soft_symbol.sv",
    "rtl/estimator_path.sv",
    "rtl/frame_ctrl.sv",
    "rtl/host_if.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/madras_core.sv",
    "rtl/madras_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "afe_clk",
      "period_ns": 104.167,
      "target_ns": 104.167
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "madras_rx_tb",
    "files": [
      "tb/madras_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency34",
      "+test=latency56",
      "+test=modes",
      "+test=erased",
      "+test=aligned",
      "+test=backtoback,ranges",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=passes,syndrome",
      "+test=interferer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ldpc_dec"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/madras_rx/config.tcl",
    "sdc": [
      "constraints/madras_rx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
