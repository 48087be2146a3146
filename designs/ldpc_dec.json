{
  "top": "ldpc_dec",
  "files": [
    "rtl/lib/reset_sync.sv",
    "rtl/lib/mbist_collar.sv",
    "rtl/lib/sram_sp_512x64.sv",
    "rtl/lib/sram_tp_512x32.sv",
    "rtl/ldpc/ldpc_base_rom.sv",
    "rtl/ldpc/ldpc_shift_split.sv",
    "rtl/ldpc/ldpc_edge_gen.sv",
    "rtl/ldpc/ldpc_hazard.sv",
    "rtl/ldpc/ldpc_rotate.sv",
    "rtl/ldpc/ldpc_edge_buffer.sv",
    "rtl/ldpc/ldpc_lane.sv",
    "rtl/ldpc/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=zero",
      "+test=backpressure",
      "+test=reset",
      "+test=bist",
      "+test=busy",
      "+test=syndrome"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldpc_dec/config.tcl",
    "sdc": [
      "constraints/ldpc_dec.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
