{
  "top": "sitiawan_rip",
  "files": [
    "rtl/geometry_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out16.sv",
    "rtl/pad_out30.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/record_queue.sv",
    "rtl/slope_divider.sv",
    "rtl/clk_rst.sv",
    "rtl/host_if.sv",
    "rtl/revision_straps.sv",
    "rtl/spi_regs.sv",
    "rtl/cmd_parser.sv",
    "rtl/xform.sv",
    "rtl/expander.sv",
    "rtl/bucket_mgr.sv",
    "rtl/sort_window.sv",
    "rtl/crossing_engine.sv",
    "rtl/span_filler.sv",
    "rtl/head_out.sv",
    "rtl/rip_core.sv",
    "rtl/sitiawan_rip.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "host_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sitiawan_rip_tb",
    "files": [
      "tb/sitiawan_rip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lines +seed=2",
      "+test=order +seed=3",
      "+test=transform +seed=4",
      "+test=bank +seed=5",
      "+test=abort +seed=6",
      "+test=reset +seed=7",
      "+test=reset_cross +seed=8",
      "+test=spi +seed=9",
      "+test=head +seed=10",
      "+test=scan +seed=11",
      "+test=frame_done +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rip_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sitiawan_rip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
