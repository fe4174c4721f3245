# ----------------------------------------------------------------------------
# sitiawan_rip.toml : sign-off configuration of the chip
# ----------------------------------------------------------------------------
include = "signoff/sitiawan_rip.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A copy of the final views can be judged with -D final=DIR
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/sitiawan_rip.v"
odb   = "$final/sitiawan_rip.odb"
gds   = "$final/sitiawan_rip.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's, with the I/O library for the pad ring
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sitiawan_rip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sitiawan_rip_shift.sdc"]

# ----------------------------------------------------------------------------
# Kit macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Output pads on the board load
# ----------------------------------------------------------------------------
# The output pads' Liberty caps their pad pins at 0.5 to 2.6 pF, below the
# 8 pF board load, while their delay tables reach 10 to 30 pF.
[[timing.macro_pin]]
name   = ["u_pad_host_ready/u_cell/pad", "u_pad_irq/u_cell/pad", "u_pad_spi_miso/u_cell/pad",
          "u_pad_head_clk/u_cell/pad", "u_pad_head_valid/u_cell/pad", "u_pad_head_data_0/u_cell/pad",
          "u_pad_head_data_1/u_cell/pad", "u_pad_head_data_2/u_cell/pad", "u_pad_head_data_3/u_cell/pad",
          "u_pad_head_data_4/u_cell/pad", "u_pad_head_data_5/u_cell/pad", "u_pad_head_data_6/u_cell/pad",
          "u_pad_head_data_7/u_cell/pad", "u_pad_head_data_8/u_cell/pad", "u_pad_head_data_9/u_cell/pad",
          "u_pad_head_data_10/u_cell/pad", "u_pad_head_data_11/u_cell/pad", "u_pad_head_data_12/u_cell/pad",
          "u_pad_head_data_13/u_cell/pad", "u_pad_head_data_14/u_cell/pad", "u_pad_head_data_15/u_cell/pad"]
reason = "the board load of 8 pF is over the pad's max_capacitance; the pad's delay tables cover it"

# ----------------------------------------------------------------------------
# Power: the workload run's sustained-load window
# ----------------------------------------------------------------------------
# The workload run also holds a head stall and a drained stretch, which the
# project's idle-power script measures; power and IR drop are judged at load.
[power]
from_ns = "load_start_ns"
to_ns   = "load_end_ns"

# ----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# Shift mode bypasses the reset synchronisers, so rst_n reaches the flops
# directly; the tester holds it high while it shifts.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers; rst_n is held high during shift"

# The SPI side has no clock of its own during reset, so the pad resets it
# directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.*"]
modes  = ["func"]
reason = "the SPI registers on spi_sck are reset by the pad; spi_cs_n is high when rst_n rises, which holds the transaction state and the arming synchroniser in reset past the release, and a spi_sck edge at the release can only shift the command register, which each transaction reloads, since the address, data and toggles change only at later edges of a transaction"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted at once, released through sync_2ff into core_clk and host_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["head_line_start", "abort"]
reason = "outside pins, each through sync_2ff into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_host_if.wr_gray_q", "u_core.u_host_if.wr_bin_q[8]",
          "u_core.u_host_if.rd_gray_q", "u_core.u_host_if.rd_bin_q[8]",
          "u_core.u_host_if.flush_ack_q", "u_core.u_clk_rst.flush_req",
          "u_core.u_clk_rst.core_ready",
          "u_core.u_spi_regs.write_toggle_q", "u_core.u_spi_regs.read_toggle_q",
          "u_core.u_spi_regs.arm_q[2]"]
reason = "FIFO Gray pointers (the top bit is shared with the binary count), flush handshake levels, the SPI request toggles and the SPI arming level, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.address_q", "u_core.u_spi_regs.write_data_q"]
reason = "held in spi_sck registers until the next write; the core takes them when the synchronised write toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_regs.read_hold_q"]
reason = "the core fills the holding register within the dummy byte, eight spi_sck cycles before the first data bit is shifted out, and holds it to the end of the transaction"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "the flow swaps in scan flops before the grid and stitches four chains after placement; the scan-out multiplexers stand in the RTL with their scan input tied low"
