# ----------------------------------------------------------------------------
# sitiawan_rip_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Test mode: core_clk replaces host_clk and spi_sck at the clock muxes, and
# the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and the root gates are open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The divider keeps running in shift, on the falling edge of core_clk.
create_generated_clock -name head_clk -source [get_ports core_clk] -edges {2 4 6} \
    [get_ports head_clk]

# Board clock slew, as in functional mode; it replaces the driving cell.
set_input_transition 0.4 [get_ports core_clk]

# ============================================================================
# host_clk and spi_sck
# ============================================================================

# Both stay defined in shift but reach no register past the clock muxes.
create_clock -name host_clk -period 10.0 [get_ports host_clk]
create_clock -name spi_sck  -period 40.0 [get_ports spi_sck]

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
# Tester ports (core_clk)
# ============================================================================

# The tester drives and strobes every pin a quarter of the shift period from
# the core_clk edge, scan data on host_data[3:0] and head_data[3:0] included.
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0  $tester_inputs

set tester_outputs [get_ports {head_data[*] head_valid host_ready irq spi_miso}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0  $tester_outputs
