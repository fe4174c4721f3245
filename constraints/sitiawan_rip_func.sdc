# ----------------------------------------------------------------------------
# sitiawan_rip_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the clock muxes pass host_clk and spi_sck, the reset
# synchronisers are in use and the root gates follow their requests.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 10.0 [get_ports core_clk]

# The divider toggles on the falling edge of core_clk, so head_clk rises at
# the first falling edge (master edges 2, 4, 6). Its edge at the head_clk pin
# is the reference of the lane data.
create_generated_clock -name head_clk -source [get_ports core_clk] -edges {2 4 6} \
    [get_ports head_clk]

# The board clock's slew (that of sg13g2_buf_4 into the pad at the slow
# corner) sets the pad's rise and fall delays, which the divider branch is
# balanced against. It stands in for the driving cell, which would override it.
set_input_transition 0.4 [get_ports core_clk]

# ============================================================================
# host_clk
# ============================================================================

create_clock -name host_clk -period 10.0 [get_ports host_clk]

# ============================================================================
# spi_sck
# ============================================================================

create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# ============================================================================
# Every clock
# ============================================================================

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {host_clk spi_sck}]
set_load 8.0 [all_outputs]

# ============================================================================
# Host interface (host_clk)
# ============================================================================

set host_inputs [get_ports {host_data[*] host_valid}]
set_input_delay -clock host_clk -max 4.5 $host_inputs
set_input_delay -clock host_clk -min 1.0 $host_inputs

# ============================================================================
# Head interface (head_clk, both edges)
# ============================================================================

set head_outputs [get_ports {head_data[*] head_valid}]
set_output_delay -clock head_clk -max 4.0 $head_outputs
set_output_delay -clock head_clk -min 0.0 $head_outputs
set_output_delay -clock head_clk -clock_fall -add_delay -max 4.0 $head_outputs
set_output_delay -clock head_clk -clock_fall -add_delay -min 0.0 $head_outputs

# ============================================================================
# SPI (spi_sck)
# ============================================================================

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 18.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0  $spi_inputs

set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

# ============================================================================
# Clock domain crossings
# ============================================================================

# FIFO write pointer (Gray code, two-register synchroniser) and the flush
# acknowledge (synchronised level): host_clk to core_clk carries nothing else,
# so the bound keeps the Gray bits within one host cycle of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Synchronised: no hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# FIFO read pointer (Gray code), flush request and core-side reset state, all
# through two-register synchronisers into host_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Synchronised: no hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# SPI register write: toggle synchroniser, with the data held stable in the
# spi_sck register until the core has taken it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Synchronised toggle and held data: no hold relation between the clocks.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# SPI register read: the core fills the holding register during the dummy
# byte, and spi_sck shifts it out only after that. The arming level reaches
# spi_sck through a two-register synchroniser.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Held data: no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# ============================================================================
# Asynchronous ports
# ============================================================================

# rst_n (asserted asynchronously, released through synchronisers), abort and
# head_line_start reach two-register synchronisers only; the bound keeps
# their routes short.
set async_inputs [get_ports {rst_n abort head_line_start}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# Asynchronous inputs: the synchronisers take any arrival time.
set_false_path -hold -from $async_inputs

# host_ready and irq are levels that the host synchronises.
set async_outputs [get_ports {host_ready irq}]
set_max_delay 10.0 -ignore_clock_latency -to $async_outputs
# Asynchronous outputs: the host samples them through its own synchronisers.
set_false_path -hold -to $async_outputs
