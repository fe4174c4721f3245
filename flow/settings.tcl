# ----------------------------------------------------------------------------
# settings.tcl : views, corners and floorplan figures of the flow
# ----------------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
set kit_root     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {![info exists build_dir]} {
    set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
}
set thread_count 8

proc stage_db {stage} { return $::build_dir/$stage/sitiawan_rip.odb }

# ============================================================================
# Views
# ============================================================================

# Every SRAM view comes from the kit's SRAM library (see config.mk).
set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# Corner name, stdcell and pad Liberty, SRAM Liberty suffix
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc corner_libs {corner} {
    global corners kit_root sram_root sram_masters
    lassign [dict get $corners $corner] cells pads suffix
    set files [list $kit_root/lib/$cells.lib $kit_root/lib/$pads.lib]
    foreach master $sram_masters { lappend files $sram_root/lib/${master}_$suffix.lib }
    return $files
}

# Reads every corner's Liberty, then the database.
proc load_stage {database} {
    global corners
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] {
        foreach file [corner_libs $corner] { read_liberty -corner $corner $file }
    }
    read_db $database
}

set sdc_func  $project_root/constraints/sitiawan_rip_func.sdc
set sdc_shift $project_root/constraints/sitiawan_rip_shift.sdc

# ============================================================================
# Die, core and pad ring (um)
# ============================================================================

# The core is 4,063 sites by 516 rows (1,950.24 by 1,950.48 um, 52% starting
# utilization, see the specification's section on die and core); the pad rows
# between the corners are a whole number of 1 um I/O sites long, so the
# fillers close the ring.
set die_size      2660.0
set core_origin   {354.72 355.32}
set core_size     {1950.24 1950.48}
set io_offset     140.0
set io_length     180.0
set pad_width     80.0

# Pad gaps per edge: equal gaps, the rest split between the two ends.
set pad_gap {west 7.0 east 7.0 north 36.0 south 130.0}

# ============================================================================
# Macros (core coordinates, um)
# ============================================================================

# Instance, master pattern, x, y, side that the signal pins must face
set macro_plan {
    u_bkt_ram1  RM_IHPSG13_1P_512x64_*   0.0     1759.1  south
    u_bkt_ram0  RM_IHPSG13_1P_512x64_*   0.0     1377.3  north
    u_aper_ram  RM_IHPSG13_1P_256x32_*   0.0     1218.5  south
    u_fifo_ram  RM_IHPSG13_2P_256x32_*   0.0     882.0   south
    u_aet_ram1  RM_IHPSG13_1P_512x64_*   1165.0  1759.1  south
    u_aet_ram0  RM_IHPSG13_1P_512x64_*   1165.0  1227.4  north
    u_band_ram1 RM_IHPSG13_1P_1024x64_*  1165.0  486.5   south
    u_band_ram0 RM_IHPSG13_1P_1024x64_*  1165.0  0.0     north
}

set macro_halo          10.0
set channel_max_density 50
set back_gap_limit      100.0

# ============================================================================
# Power grid (um)
# ============================================================================

# The ring is wider than 5 um, so every TopMetal2 line beside it keeps 5 um
# (TM2.bR); the strap offset leaves the last strap 6.7 um below the ring.

set ring_width        8.0
set ring_spacing      5.0
set ring_core_offset  4.0
set strap_width       4.0
set strap_pitch       75.6
set strap_offset      18.0
set rail_width        0.44
set sram_strap_width  2.8
set sram_strap_pitch  20.0

# ============================================================================
# Placement and routing
# ============================================================================

set utilization_target 52.0
set place_density      0.60
set tie_separation     5.0
set tie_fanout         8
set sram_output_buffer sg13g2_buf_4
set sram_output_reach  40.0
set repair_slew_margin 20
set repair_cap_margin  20
set min_routing_layer  Metal2
set max_routing_layer  Metal5

# ============================================================================
# Spare cells
# ============================================================================

# Bins of about 200 um; a bin whose standard cells fill at least a tenth of
# its free area gets one module. Plan figures, see the specification's
# section on spare cells.
set spare_bin_count      10
set spare_bin_fill       0.10
set spare_module_plan    70
set spare_cell_plan      1600
set spare_plan_tolerance 0.2
set spare_reach_limit    150.0
