# ----------------------------------------------------------------------------
# pdn.tcl : core ring, straps, rails and SRAM grids
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE

# The ring sits in the gap between the core and the pads and is fed by the
# core supply pads. TopMetal2 lines wider than 5 um keep 5 um apart.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4; Metal5
# stripes cross them and reach the TopMetal1 straps above.
foreach entry $placed_macros {
    set inst [lindex $entry 0]
    set name sram_[string map {/ _} [$inst getName]]
    define_pdn_grid -name $name -macro -instances [$inst getName] -halo $macro_halo -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
        -offset [expr {$sram_strap_pitch / 2.0}]
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen
