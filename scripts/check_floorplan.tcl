# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DB and
# PLACE_DB naming other databases than the flow's own.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : [stage_db floorplan]}]
set place_db     [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : [stage_db place]}]
set failures 0

proc verdict {ok what {detail ""}} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $what $detail]
}

# ============================================================================
# Targets
# ============================================================================

set target_utilization   52.0
set utilization_margin   0.5
set target_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set minimum_keepout      10.0
set channel_density      50
set position_tolerance   0.5
set chain_count          4

# West and east from south to north, north and south from west to east.
set target_pads {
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

# Instance, x, y (core coordinates, um), orientation, side its pins face
set target_macros {
    u_bkt_ram1   0.0     1759.1  R0  south
    u_bkt_ram0   0.0     1377.3  MX  north
    u_aper_ram   0.0     1218.5  R0  south
    u_fifo_ram   0.0     882.0   R0  south
    u_aet_ram1   1165.0  1759.1  R0  south
    u_aet_ram0   1165.0  1227.4  MX  north
    u_band_ram1  1165.0  486.5   R0  south
    u_band_ram0  1165.0  0.0     MX  north
}

# ============================================================================
# Flow settings
# ============================================================================

verdict [expr {$utilization_target == $target_utilization}] "setting utilization" "$utilization_target %"
set layers_ok [expr {$min_routing_layer in $target_layers && $max_routing_layer eq [lindex $target_layers end]}]
verdict $layers_ok "setting routing layers" "$min_routing_layer-$max_routing_layer"
verdict [expr {$macro_halo >= $minimum_keepout}] "setting macro halo" "$macro_halo um"
verdict [expr {$channel_max_density <= $channel_density}] "setting channel density" "$channel_max_density %"

# ============================================================================
# Utilization at the start (floorplan database)
# ============================================================================

proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] || [$master isBlock]} {
            set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start [utilization [[$start_db getChip] getBlock]]
verdict [expr {abs($start - $target_utilization) <= $utilization_margin}] "utilization at start" \
    [format "%.2f %% (target %.1f +- %.1f)" $start $target_utilization $utilization_margin]

# ============================================================================
# Placed design
# ============================================================================

read_db $place_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts [format "NOTE %-26s %.1f %%" "utilization placed" [utilization $block]]

# Macros: position, orientation and the side that their signal pins face.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}

set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach {key x y orientation facing} $target_macros {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] */${key}/*]
    if {[llength $found] != 1} {
        verdict 0 "macro $key" "[llength $found] instances"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    set at_x [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
    set at_y [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
    set placed_ok [expr {abs($at_x - $x) <= $position_tolerance && abs($at_y - $y) <= $position_tolerance}]
    set orient_ok [expr {[$inst getOrient] eq $orientation}]
    set side [pin_side $inst]
    verdict [expr {$placed_ok && $orient_ok && $side eq $facing}] "macro $key" \
        [format "%.2f %.2f %s, pins %s (plan %.1f %.1f %s, pins %s)" $at_x $at_y [$inst getOrient] $side $x $y $orientation $facing]
}

# Keep-outs: no standard cell within the keep-out of a macro, and a partial
# blockage over every channel where two macros face each other.
set margin [expr {round($minimum_keepout * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] - $margin && [$box xMin] < [$mbox xMax] + $margin &&
            [$box yMax] > [$mbox yMin] - $margin && [$box yMin] < [$mbox yMax] + $margin} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $intruders]}] "macro keep-outs" "[llength $intruders] cells inside [lrange $intruders 0 4]"

set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $channel_density} { incr channels }
}
# Facing pairs of the plan: in each column, a macro with its pins north
# below one with its pins south
set facing_pairs 0
foreach column [lsort -unique [lmap {name x y orientation side} $target_macros { set x }]] {
    set stack [lsort -real -index 1 [lmap {name x y orientation side} $target_macros {
        expr {$x == $column ? [list $name $y $side] : [continue]} }]]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        if {[lindex $lower 2] eq "north" && [lindex $upper 2] eq "south"} { incr facing_pairs }
    }
}
verdict [expr {$channels >= $facing_pairs}] "channel blockages" \
    "$channels at $channel_density % or less ($facing_pairs facing pairs)"

# Pads: every edge in the order of the package.
proc edge_of {inst} {
    global die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd VDDIO sg13g2_IOPadIOVss VSSIO}
set ring {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    if {[dict exists $supply_names $master]} {
        set name [dict get $supply_names $master]
    } else {
        set net  [[$inst findITerm pad] getNet]
        set name [expr {$net ne "NULL" && [llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "?"}]
    }
    set box [$inst getBBox]
    dict lappend ring [edge_of $inst] [list $name [$box xMin] [$box yMin]]
}
foreach edge {west north east south} {
    set index [expr {$edge in {west east} ? 2 : 1}]
    set found [lmap entry [lsort -integer -index $index [dict get $ring $edge]] { lindex $entry 0 }]
    set wanted [lmap name [dict get $target_pads $edge] { set name }]
    verdict [expr {$found eq $wanted}] "pads $edge" "[llength $found] pads[expr {$found eq $wanted ? "" : ": $found"}]"
}

# Ring: four corners, one bond pad a pad, and pads and fillers closing each
# edge, so that the ring's supply buses run through.
set corners 0
set bond_pads 0
set covered {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_Corner"} { incr corners }
    if {[string match bondpad* $master]} { incr bond_pads }
    if {[string match sg13g2_IOPad* $master] || [string match sg13g2_Filler* $master]} {
        set box [$inst getBBox]
        set edge [edge_of $inst]
        set span [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
        dict set covered $edge [expr {[dict exists $covered $edge] ? [dict get $covered $edge] + $span : $span}]
    }
}
set row_length [expr {[$die dx] - 2 * round(($io_offset + $io_length) * $dbu)}]
set open_edges {}
dict for {edge span} $covered { if {$span != $row_length} { lappend open_edges "$edge [expr {($row_length - $span) / double($dbu)}] um" } }
verdict [expr {$corners == 4 && $bond_pads == 72 && [dict size $covered] == 4 && ![llength $open_edges]}] "pad ring" \
    "$corners corners, $bond_pads bond pads, gaps: [expr {[llength $open_edges] ? $open_edges : "none"}]"

# Routing layers: no signal port or pin above the top routing layer. The
# wires are held to it by the flow settings above and by sign-off.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex $target_layers end]] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$term getName] }
        }
    }
}
verdict [expr {![llength $high]}] "signal pin layers" "[llength $high] above [lindex $target_layers end] [lrange $high 0 4]"

# ============================================================================
# Scan
# ============================================================================

# Every register is a scan flop, and every root clock gate takes scan_en.
# Spare flops are scan flops that must stay out of every chain.
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master isPad]} continue
    if {[$master findMTerm SCD] eq "NULL" && ![string match sg13g2_*lgcp* [$master getName]]} { lappend plain [$inst getName] }
    if {[$master findMTerm SCD] eq "NULL"} continue
    if {[regexp {^spare_[0-9]{2}_[0-9]{2}_} [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend scan_flops $inst
    }
}
verdict [expr {![llength $plain]}] "scan flops" \
    "[llength $scan_flops] scan, [llength $spare_flops] spare, [llength $plain] plain [lrange $plain 0 4]"

proc pad_net {port side} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [[$inst findITerm $side] getNet] }
    }
    return NULL
}

set scan_enable [pad_net scan_en p2c]
set gates {}
set gates_ok 1
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    lappend gates [$inst getName]
    set net [[$inst findITerm SCE] getNet]
    # The enable may reach the gate through repair buffers.
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { set net NULL; break }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $scan_enable} { set gates_ok 0 }
}
verdict [expr {[llength $gates] == 5 && $gates_ok}] "clock gates" "[llength $gates] gates, test enable from scan_en"

# Chains, once stitched: host_data[k] to head_data[k], no chain ending on a
# synchroniser's first stage, every scan flop in one chain.
# Hold repair puts buffers and delay cells on the scan connections, so a
# connection is followed through them.
proc reach {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|dlyb.*)$} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
        }
    }
    return $nets
}
proc next_flop {net} {
    foreach reached [reach $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
    }
    return NULL
}
set stitched 0
foreach flop [concat $scan_flops $spare_flops] {
    set net [[$flop findITerm SCD] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { incr stitched }
}
if {$stitched == 0} {
    puts [format "NOTE %-26s %s" "scan chains" "not stitched yet: [llength $scan_flops] scan inputs undriven, chains unchecked"]
} else {
    set chained 0
    set spare_faults {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set flop [next_flop [pad_net host_data\[$k\] p2c]]
        set length 0
        set last NULL
        while {$flop ne "NULL" && $length <= [llength $scan_flops] + [llength $spare_flops]} {
            incr length
            set last $flop
            if {$flop in $spare_flops} {
                lappend spare_faults "[$flop getName] in chain $k"
                incr chained -1
            }
            set flop [next_flop [[$flop findITerm Q] getNet]]
        }
        set ends_ok [expr {$last ne "NULL" && ![regexp {sync/[^/]*(meta|first|stage1|\[0\])} [$last getName]]}]
        set out_net [[$block findInst u_scan_out_mux_$k] findITerm A1]
        set out_ok [expr {$last ne "NULL" && [lsearch -exact [reach [[$last findITerm Q] getNet]] [$out_net getNet]] >= 0}]
        incr chained $length
        verdict [expr {$length > 0 && $ends_ok && $out_ok}] "scan chain $k" "$length flops, last [expr {$last eq "NULL" ? "-" : [$last getName]}]"
    }
    # A flop held out of the chains has its scan enable tied low (the
    # falling-edge head_clk divider); it is named, not counted as a miss.
    set held_out {}
    foreach flop $scan_flops {
        set net [[$flop findITerm SCE] getNet]
        if {$net eq "NULL"} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "*tielo*" [[[$iterm getInst] getMaster] getName]]} {
                lappend held_out [$flop getName]
            }
        }
    }
    foreach name $held_out {
        puts [format "NOTE %-26s %s" "held out of chains" $name]
    }
    set covered [expr {$chained + [llength $held_out]}]
    verdict [expr {$covered == [llength $scan_flops] && [llength $held_out] <= 1}] "scan coverage" \
        "$chained of [llength $scan_flops] flops in chains, [llength $held_out] held out"

    # Spare flops: scan input and enable on tie cells, output open, and
    # not met on any chain
    foreach flop $spare_flops {
        foreach pin {SCE SCD} {
            set net [[$flop findITerm $pin] getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} { set tied 1 }
                }
            }
            if {!$tied} { lappend spare_faults "[$flop getName]/$pin not tied low" }
        }
        set net [[$flop findITerm Q] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend spare_faults "[$flop getName]/Q drives [$net getName]"
        }
        puts [format "NOTE %-26s %s" "spare flop" [$flop getName]]
    }
    verdict [expr {![llength $spare_faults]}] "spare flops out of chains" \
        "[llength $spare_flops] spare flops, [llength $spare_faults] faults [join [lrange $spare_faults 0 4] {, }]"
}

if {$failures} { utl::error FLW 401 "$failures floorplan target(s) missed" }
puts "All floorplan targets met"
