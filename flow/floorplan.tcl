# ----------------------------------------------------------------------------
# floorplan.tcl : die, pad ring, macros, scan cells and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage [stage_db synth]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# Netlist clean-up
# ============================================================================

# Drop the buffers that ABC left; placement and repair size the nets again.
# They are passed by master, since remove_buffers with no argument would also
# strip the pads and the clock delay cells.
set abc_buffers [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*" *]
puts "Synthesis buffers: [llength $abc_buffers]"
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}


# ============================================================================
# Die and core
# ============================================================================

lassign $core_origin core_x core_y
lassign $core_size core_width core_height
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' own grid (0.48 um across, 0.42 um up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Pad ring
# ============================================================================

# West and east from south to north, north and south from west to east.
set pad_order {
    west  {VSS host_ready host_data[15] host_data[14] host_data[13] host_data[12]
           host_data[11] host_data[10] host_data[9] host_data[8] VDDIO host_valid
           host_clk VSSIO host_data[7] host_data[6] host_data[5] host_data[4]
           host_data[3] host_data[2] host_data[1] host_data[0] VDD}
    north {VDDIO test_mode scan_en VSS rst_n abort VDD VSSIO irq VDDIO VDD spi_sck
           spi_cs_n VSS spi_mosi spi_miso VSSIO}
    east  {VSS head_data[15] head_data[14] head_data[13] head_data[12] head_data[11]
           head_data[10] head_data[9] head_data[8] VDDIO head_valid head_clk
           head_line_start VSSIO head_data[7] head_data[6] head_data[5] head_data[4]
           head_data[3] head_data[2] head_data[1] head_data[0] VDD}
    south {VDDIO VSSIO VDD VSS core_clk VSS VDD VSSIO VDDIO}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss VDDIO sg13g2_IOPadIOVdd VSSIO sg13g2_IOPadIOVss}

# Signal pads are found through the net of their port, supply pads by master.
set pad_of_port {}
foreach term [$block getBTerms] {
    foreach iterm [[$term getNet] getITerms] {
        if {[[$iterm getInst] isPad]} { dict set pad_of_port [$term getName] [[$iterm getInst] getName] }
    }
}
set spare_supply_pads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master in [dict values $supply_masters]} { dict lappend spare_supply_pads $master [$inst getName] }
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

set edge_length [expr {$die_size - 2 * ($io_offset + $io_length)}]
foreach edge {west north east south} {
    set names [dict get $pad_order $edge]
    set gap   [dict get $pad_gap $edge]
    set used  [expr {[llength $names] * $pad_width + ([llength $names] - 1) * $gap}]
    set start [expr {$io_offset + $io_length + ($edge_length - $used) / 2.0}]
    set row   IO_[string toupper $edge]
    foreach name $names position [lsearch -all $names *] {
        if {[dict exists $supply_masters $name]} {
            # A supply pad named for this place (u_pad_vss_w0) is taken first.
            set master [dict get $supply_masters $name]
            set rest   [dict get $spare_supply_pads $master]
            set index  [lsearch -glob $rest *_[string index $edge 0]$position]
            if {$index < 0} { set index 0 }
            set inst   [lindex $rest $index]
            dict set spare_supply_pads $master [lreplace $rest $index $index]
        } else {
            set inst [dict get $pad_of_port $name]
        }
        place_pad -row $row -location $start $inst
        set start [expr {$start + $pad_width + $gap}]
    }
}
dict for {master rest} $spare_supply_pads {
    if {[llength $rest]} { utl::error FLW 101 "Supply pads left without a place: $rest" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set ring_pads [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $ring_pads

# Each port is pinned on Metal5 over its pad's own pin, replacing the
# TopMetal2 terminals made with the bond pads: signal nets, ports included,
# stay at or below Metal5.
set port_layer [[ord::get_db_tech] findLayer $max_routing_layer]
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    foreach iterm [[$term getNet] getITerms] {
        if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}
remove_io_rows

# ============================================================================
# Macros
# ============================================================================

# Returns the side of the master that holds its signal pins, as placed in R0.
proc signal_pin_side {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count < [$master getHeight] / 2.0 ? "south" : "north"}]
}

set placed_macros {}
foreach {key pattern x y facing} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && [string match */${key}/* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { utl::error FLW 102 "Macro $key matched [llength $found] instances" }
    set inst [lindex $found 0]
    set orientation [expr {[signal_pin_side [$inst getMaster]] eq $facing ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
    lappend placed_macros [list $inst $facing]
    puts [format "%-12s %-44s %8.2f %8.2f %s" $key [$inst getName] $x $y $orientation]
}

# Keep-out halo around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps between macros stacked in a column: where the two face each other, a
# partial blockage keeps repair and hold buffers from crowding the logic of
# the channel; a narrow gap between their backs is closed, since only
# buffers would end up there.
foreach lower $placed_macros {
    lassign $lower lower_inst lower_facing
    set lower_box [$lower_inst getBBox]
    set nearest ""
    foreach upper $placed_macros {
        set upper_box [[lindex $upper 0] getBBox]
        if {[$upper_box yMin] < [$lower_box yMax]} continue
        if {[$upper_box xMax] <= [$lower_box xMin] || [$upper_box xMin] >= [$lower_box xMax]} continue
        if {$nearest eq "" || [$upper_box yMin] < [[[lindex $nearest 0] getBBox] yMin]} { set nearest $upper }
    }
    if {$nearest eq ""} continue
    lassign $nearest upper_inst upper_facing
    set upper_box [$upper_inst getBBox]
    set x1 [expr {min([$lower_box xMin], [$upper_box xMin])}]
    set x2 [expr {max([$lower_box xMax], [$upper_box xMax])}]
    set y1 [expr {[$lower_box yMax] + [um $macro_halo]}]
    set y2 [expr {[$upper_box yMin] - [um $macro_halo]}]
    if {$y2 <= $y1} continue
    if {$lower_facing eq "north" && $upper_facing eq "south"} {
        set kind channel
    } elseif {$y2 - $y1 < [um $back_gap_limit]} {
        set kind back-to-back
    } else {
        continue
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    if {$kind eq "channel"} {
        $blockage setMaxDensity $channel_max_density
        $blockage setSoft
    }
    puts [format "Blockage %-13s %s to %s, %.1f um" $kind [$lower_inst getName] [$upper_inst getName] \
        [expr {($y2 - $y1) / double($dbu)}]]
}

# ============================================================================
# Scan cells and clock gates
# ============================================================================

# Flops become scan flops before the grid is built, since scan_replace
# crashes on a database that already holds the grid.
scan_replace

set clock_gates [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]]
if {$clock_gates == 0} { utl::error FLW 103 "No clock gate is left in the netlist" }
puts "Clock gates: $clock_gates"

# ============================================================================
# Power grid
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]

# The revision straps: each bit's pair of tie cells and the bit's net stay as
# synthesis made them, so that tie repair and the resizer leave the pairs
# whole and a metal-only change can move a bit's net to the other cell. They
# are marked after the grid's global_connect, which skips dont_touch cells
# and left their supply pins open in the first run.
set strap_cells {}
foreach inst [$block getInsts] {
    if {[string match *u_revision_straps/* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend strap_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} { $net setDoNotTouch 1 }
        }
    }
}
if {[llength $strap_cells] != 16} {
    utl::error FLW 210 "revision straps: [llength $strap_cells] cells, 16 expected"
}
puts "Revision strap cells kept: [llength $strap_cells]"

write_db [stage_db floorplan]
