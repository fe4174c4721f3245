# ----------------------------------------------------------------------------
# sitiawan_rip_eco.toml : sign-off of release 1.1, the FRAME_DONE ECO
# ----------------------------------------------------------------------------
include = "signoff/sitiawan_rip_eco.limits.toml"
design  = "build/eco/src/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# A copy of the final views can be judged with -D final=DIR
[vars]
final = "build/eco/final"

[files]
synth = "build/eco/synth/sitiawan_rip.v"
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
reason = "the SPI registers on spi_sck are reset by the pad; the specification keeps spi_cs_n high and spi_sck still when rst_n rises, so the release meets no spi_sck edge"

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
          "u_core.u_spi_regs.write_toggle_q", "u_core.u_spi_regs.read_toggle_q"]
reason = "FIFO Gray pointers (the top bit is shared with the binary count), flush handshake levels and the SPI request toggles, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.address_q", "u_core.u_spi_regs.write_data_q"]
reason = "held in spi_sck registers until the next write; the core takes them when the synchronised write toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_regs.read_hold_q"]
reason = "the core fills the holding register within the dummy byte, eight spi_sck cycles before the first data bit is shifted out, and holds it to the end of the transaction"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_regs.arm_q[2]"]
reason = "the arming level rises once, three core cycles after the core reset ends, when the specification allows no SPI transaction, and is constant afterwards"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "the flow swaps in scan flops before the grid and stitches four chains after placement; the scan-out multiplexers stand in the RTL with their scan input tied low"

# ----------------------------------------------------------------------------
# Release 1.0's database, kept but for the change
# ----------------------------------------------------------------------------
# The start is release 1.0's final database, built in the same run.
[frozen]
start  = "build/flow/final/sitiawan_rip.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [# added to the clock tree: the three new registers on leaves of the ungated
          # branch that clocks u_spi_regs
          "u_core.u_spi_regs.busy_q$_DFF_PN0_", "u_core.u_spi_regs.irq_enable_q[4]$_DFFE_PN0P_",
          "u_core.u_spi_regs.sticky_q[4]$_DFF_PN0_",
          # removed from placement: cells of the old cones of irq and read_hold_q[0], [1]
          # and [4] that drive nothing once the new cones feed those registers
          "u_core.u_spi_regs._1413_", "u_core.u_spi_regs._1414_", "u_core.u_spi_regs._1415_", "u_core.u_spi_regs._1416_",
          "u_core.u_spi_regs._1417_", "u_core.u_spi_regs._1859_", "u_core.u_spi_regs._1860_", "u_core.u_spi_regs._1861_",
          "u_core.u_spi_regs._1862_", "u_core.u_spi_regs._1863_", "u_core.u_spi_regs._1864_", "u_core.u_spi_regs._1865_",
          "u_core.u_spi_regs._1866_", "u_core.u_spi_regs._1867_", "u_core.u_spi_regs._1898_", "u_core.u_spi_regs._1899_",
          "u_core.u_spi_regs._1900_", "u_core.u_spi_regs._1901_", "u_core.u_spi_regs._1902_", "u_core.u_spi_regs._1903_",
          "u_core.u_spi_regs._1904_", "u_core.u_spi_regs._1905_", "u_core.u_spi_regs._1906_", "u_core.u_spi_regs._1907_",
          "u_core.u_spi_regs._1908_", "u_core.u_spi_regs._1909_", "u_core.u_spi_regs._1910_", "u_core.u_spi_regs._1911_",
          "u_core.u_spi_regs._1912_", "u_core.u_spi_regs._1913_", "u_core.u_spi_regs._1914_", "u_core.u_spi_regs._1915_",
          "u_core.u_spi_regs._1916_", "u_core.u_spi_regs._1917_", "u_core.u_spi_regs._1918_", "u_core.u_spi_regs._1919_",
          "u_core.u_spi_regs._1920_", "u_core.u_spi_regs._1921_", "u_core.u_spi_regs._1922_", "u_core.u_spi_regs._1923_",
          "u_core.u_spi_regs._1924_", "u_core.u_spi_regs._1925_", "u_core.u_spi_regs._1926_", "u_core.u_spi_regs._1927_",
          "u_core.u_spi_regs._1928_",]
reason = "the change adds three registers to the clock tree and scan chains, and removes the cells of the old cones that drive nothing"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# The patched synthesis gives the cones of the four changed and three new
# registers 111 cells and the three registers (eco/cones.py's report); a
# quarter more is allowed for repair buffers and antenna diodes.
[[goal]]
figure = "cells_added"
max = 142

# At most the 95 cells of release 1.0's cones of the changed registers, since
# only cells that drive nothing once the new cones are in are removed.
[[goal]]
figure = "cells_removed"
max = 95

# Each added cell brings three nets at most (its inputs and output); the
# nets that lose a removed cell's pin are among those inputs.
[[goal]]
figure = "nets_rerouted"
max = 426

# Release 1.0's cells are held in size and place.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
