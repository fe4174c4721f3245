rtl/geometry_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_delay.sv
rtl/pad_in.sv
rtl/pad_out16.sv
rtl/pad_out30.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_256x32.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_1024x64.sv
rtl/skid_buffer.sv
rtl/record_queue.sv
rtl/slope_divider.sv
rtl/clk_rst.sv
rtl/host_if.sv
rtl/revision_straps.sv
rtl/spi_regs.sv
rtl/cmd_parser.sv
rtl/xform.sv
rtl/expander.sv
rtl/bucket_mgr.sv
rtl/sort_window.sv
rtl/crossing_engine.sv
rtl/span_filler.sv
rtl/head_out.sv
rtl/rip_core.sv
rtl/sitiawan_rip.sv
