# ----------------------------------------------------------------------------
# change.tcl : FRAME_DONE cones into release 1.0's routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 10

set change_dir $build_dir/change
file mkdir $change_dir
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$project_root/build/flow/final/sitiawan_rip.odb"}]

load_stage $base_db
set ::clock_tree_built 1
read_sdc $sdc_func
source $project_root/flow/wire_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set unit  u_core/u_spi_regs
set report [open $change_dir/change.rpt w]

# Clock arrivals at slow on release 1.0's extracted parasitics, for the
# choice of clock leaf below
set base_spef [expr {[info exists ::env(ECO_BASE_SPEF)] ? $::env(ECO_BASE_SPEF) : "$project_root/build/flow/eco/fix_slow.spef"}]
read_spef -corner slow $base_spef
report_wns
set latest 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set clock_arrival([sta::sta_to_db_pin $pin]) $arrival
    # The falling-edge divider arrives half a period later and is left out.
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk" && $arrival < 5.0} {
        set latest [expr {max($latest, $arrival)}]
    }
}


# The fillers go, and finish.tcl places them again around the new cells.
remove_fillers

foreach inst [$block getInsts] { set location_before([$inst getName]) [$inst getLocation] }
global_route -start_incremental

# ============================================================================
# Patch from the synthesised netlists
# ============================================================================

# Names from the netlist carry their bus brackets escaped in the database.
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
    set inst [$::block findInst [db_name $::unit/$name]]
    if {$inst eq "NULL"} { utl::error FLW 801 "No instance $::unit/$name" }
    return $inst
}

# Registers of the unit by the name before the synthesis suffix
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $unit/ $name] == 0 && [[$inst getMaster] isSequential]} {
        lappend unit_register([lindex [split $name \$] 0]) $inst
    }
}
proc register_inst {base} {
    set key [db_name $::unit/$base]
    if {![info exists ::unit_register($key)] || [llength $::unit_register($key)] != 1} {
        utl::error FLW 802 "Register $base is not one instance of the unit"
    }
    return [lindex $::unit_register($key) 0]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_[string tolower $pin]]
        $iterm connect $net
    }
    return $net
}

# Boundary signals: the nets on pins that read the signal in the old
# netlist, or else the parent's net of that name. Repair has split such a
# signal into buffered nets, so each new load takes the one with the fewest
# loads under the fanout limit, or a net further up its buffers.
set max_fanout 8
proc eco_signal {name flat anchors} {
    set nets {}
    foreach anchor $anchors {
        lassign $anchor cell pin
        set inst [$::block findInst [db_name $::unit/$cell]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    if {![llength $nets]} {
        set net [$::block findNet [db_name $flat]]
        if {$net eq "NULL"} { utl::error FLW 803 "Signal $name found neither on its readers nor as $flat" }
        lappend nets $net
    }
    set ::signal($name) $nets
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc signal_net {name} {
    set nets $::signal($name)
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set best ""
        foreach net $nets {
            if {[loads_of $net] < $::max_fanout && ($best eq "" || [loads_of $net] < [loads_of $best])} { set best $net }
        }
        if {$best ne ""} { return $best }
        set driver ""
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set upstream [[$driver findITerm A] getNet]
            if {[lsearch -exact $nets $upstream] < 0} { lappend nets $upstream }
        }
    }
    utl::error FLW 812 "No net of signal $name has room for another load"
}

# New registers take the scan version of the synthesised cell, so that they
# can join a chain.
set added_cells {}
set added_registers {}
proc eco_register {base name master} {
    set scan_master [[$::block getDataBase] findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
    if {$scan_master eq "NULL"} { utl::error FLW 804 "No scan cell for $master" }
    set inst [odb::dbInst_create $::block $scan_master [db_name $::unit/$name]]
    set ::unit_register([db_name $::unit/$base]) $inst
    output_net $inst Q
    lappend ::added_registers $inst
    lappend ::added_cells $inst
}

proc eco_cell {name master pins} {
    set cell [[$::block getDataBase] findMaster $master]
    set inst [odb::dbInst_create $::block $cell $::unit/eco[string trim $name _]]
    foreach {pin reference} $pins { [$inst findITerm $pin] connect [resolve $reference] }
    set ::copied($name) $inst
    lappend ::added_cells $inst
}

proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        signal   { return [signal_net $name] }
        register { return [output_net [register_inst $name] $pin] }
        cell     { return [output_net $::copied($name) $pin] }
    }
    utl::error FLW 805 "Unknown reference $reference"
}

set rewired {}
set touched_nets {}
proc eco_rewire {base pin reference} {
    set iterm [[register_inst $base] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [resolve $reference]
    lappend ::rewired [register_inst $base]
}

source $change_dir/patch.tcl

# ============================================================================
# Dead cells of the old cones
# ============================================================================

# Cells of the unit that now drive nothing are removed, and then the cells
# that fed only them, until none is left.
set removed {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string first $unit/ [$inst getName]] != 0 || [[$inst getMaster] isSequential]} continue
        set loaded 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
        }
        if {$outputs == 0 || $loaded} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } else {
                lappend touched_nets [$net getName]
            }
        }
        set found 1
    }
}

puts $report "Cells copied from the new cones: [expr {[llength $added_cells] - [llength $added_registers]}]"
puts $report "Registers added: [join [lmap inst $added_registers { $inst getName }] {, }]"
puts $report "Registers rewired: [join [lsort -unique [lmap inst $rewired { $inst getName }]] {, }]"
puts $report "Cells removed from the old cones: [llength $removed]"
foreach name $removed { puts $report "    $name" }

# ============================================================================
# Placement of the new cells
# ============================================================================

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the cells that it connects, placed ones
# first; a few rounds settle cells that connect only new ones.
set existing {}
foreach inst [$block getInsts] {
    if {[info exists location_before([$inst getName])]} { lappend existing $inst }
}
set target {}
foreach inst $added_cells { dict set target $inst {} }
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $target $peer]} {
                    if {[dict get $target $peer] eq ""} continue
                    lassign [dict get $target $peer] x y
                } else {
                    lassign [center_of $peer] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set target $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $added_cells {
    if {[dict get $target $inst] eq ""} { utl::error FLW 806 "[$inst getName] connects nothing placed" }
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Every cell of release 1.0 is locked, so that only the new cells move.
foreach inst $existing { $inst setPlacementStatus LOCKED }
global_connect
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }
check_placement -verbose

set moved 0
foreach inst $existing {
    if {$location_before([$inst getName]) ne [$inst getLocation]} { incr moved }
}
if {$moved} { utl::error FLW 807 "$moved cells of release 1.0 moved in legalisation" }
set displacement {}
foreach inst $added_cells {
    lassign [dict get $target $inst] x y
    lassign [center_of $inst] cx cy
    lappend displacement [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}
puts $report [format "New cells placed, largest move from their target %.1f um" [tcl::mathfunc::max {*}$displacement]]

# ============================================================================
# Clock of the new registers
# ============================================================================

# The new registers join a leaf of the ungated core_clk branch that clocks
# the unit's status registers, since a gated leaf can close while STATUS
# must still be cleared. The leaf is chosen among that branch's leaves with
# room under the fanout limit, by distance, and only where its registers
# arrive well before the latest core_clk sinks at slow, so that the added
# load cannot set the skew.
set max_sinks     8
set arrival_guard 0.10

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ungated {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 1 }
        set master [[$driver getInst] getMaster]
        if {[string match *lgcp* [$master getName]] || [$master isBlock]} { return 0 }
        if {[[$driver getInst] findITerm A] eq "NULL"} {
            # A pad or a clock multiplexer ends the walk at the root.
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set status_clock [[[register_inst sticky_q\[0\]] findITerm CLK] getNet]
set branch [[[driver_of $status_clock] getInst] findITerm A]
set branch [$branch getNet]
if {![ungated $branch]} { utl::error FLW 808 "The status registers' branch [$branch getName] is gated" }

set leaves {}
# Leaves are the nets below a branch that clock registers, found through
# the tree's buffers.
proc leaves_below {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} { lappend found {*}[leaves_below [$output getNet]] }
        } elseif {[[$inst getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers} { lappend found $net }
    return $found
}

# The search climbs the branch to the root of the ungated tree, and each
# register then takes the nearest leaf with room.
proc usable {leaf} {
    return [expr {[dict get $::leaf_sinks $leaf] < $::max_sinks
                  && [dict get $::leaf_arrival $leaf] <= $::latest - $::arrival_guard}]
}
while {1} {
    set parent [[[driver_of $branch] getInst] findITerm A]
    if {$parent eq "NULL" || [driver_of [$parent getNet]] eq ""} break
    set master [[[[driver_of [$parent getNet]] getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    if {![ungated [$parent getNet]]} break
    set branch [$parent getNet]
}
set leaf_sinks {}
set leaf_arrival {}
foreach leaf [leaves_below $branch] {
    set arrival 0.0
    foreach sink [$leaf getITerms] {
        if {[info exists clock_arrival($sink)]} { set arrival [expr {max($arrival, $clock_arrival($sink))}] }
    }
    dict set leaf_sinks $leaf [expr {[llength [$leaf getITerms]] - 1}]
    dict set leaf_arrival $leaf $arrival
}
puts $report [format "Status registers' clock: %s, searched below %s, %d leaves, latest core_clk sink %.3f ns at slow" \
    [$status_clock getName] [$branch getName] [dict size $leaf_sinks] $latest]
set room 0
dict for {leaf sinks} $leaf_sinks {
    if {[usable $leaf]} { incr room }
}
puts $report "    $room of them with room and arrival within the guard"
flush $report

foreach inst $added_registers {
    lassign [center_of $inst] x y
    set best ""
    dict for {leaf sinks} $leaf_sinks {
        if {![usable $leaf]} continue
        set arrival [dict get $leaf_arrival $leaf]
        lassign [center_of [[driver_of $leaf] getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf $arrival] }
    }
    if {$best eq ""} { utl::error FLW 809 "No leaf of [$branch getName] can take [$inst getName]" }
    lassign $best distance leaf arrival
    [$inst findITerm CLK] connect $leaf
    dict incr leaf_sinks $leaf
    lappend touched_nets [$leaf getName]
    puts $report [format "    %-44s on %-36s %6.1f um from its buffer, leaf arrival %.3f ns" \
        [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}] $arrival]
}

# ============================================================================
# Scan
# ============================================================================

# Each new register joins the chain of the nearest scan register, right
# ahead of it, so the chains stay within a few registers of each other. It
# takes over that register's scan input net, so hold cells that the shift
# repair put on the connection stay in front of the pair.
set scan_enable [[[register_inst sticky_q\[0\]] findITerm SCE] getNet]
foreach inst $added_registers {
    lassign [center_of $inst] x y
    set best ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other findITerm SCE] eq "NULL" || [[$other findITerm SCE] getNet] ne $scan_enable} continue
        lassign [center_of $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    lassign $best distance next
    set scan_in [$next findITerm SCD]
    set link [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [output_net $inst Q]
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect $scan_enable
    lappend touched_nets [$link getName] [[output_net $inst Q] getName] [$scan_enable getName]
    puts $report [format "    %-44s scan ahead of %s" [$inst getName] [$next getName]]
}

# Chain lengths for the scan shift simulation, in the scan stage's format
proc core_net_of_port {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} { return [[$inst findITerm p2c] getNet] }
    }
    utl::error FLW 811 "No input pad on port $port"
}
# Hold repair put buffers and delay cells on the scan connections, so a
# connection is followed through them.
proc next_register {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|dlyb.*)$} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
        }
    }
    return ""
}
set chains [open $change_dir/chains.rpt w]
puts $chains [format "%-6s %-14s %-14s %8s %10s  %s" chain scan_in scan_out length wire_um last_register]
for {set k 0} {$k < 4} {incr k} {
    set net [core_net_of_port host_data\[$k\]]
    set length 0
    set last ""
    while {[set next [next_register $net]] ne ""} {
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    puts $chains [format "%-6d %-14s %-14s %8d %10s  %s" $k host_data\[$k\] head_data\[$k\] $length - [$last getName]]
}
close $chains

# ============================================================================
# Incremental routing
# ============================================================================

foreach inst [concat $added_cells [lsort -unique $rewired]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend touched_nets [[$iterm getNet] getName] }
    }
}
set rerouted {}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
}
puts $report "Nets rerouted: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $change_dir/congestion.rpt

set diode_master sg13g2_antennanp
set route_args [list -output_drc $change_dir/drc.rpt -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas $diode_master -iterations 1 -ratio_margin 10]} break
    detailed_route {*}$route_args
}
check_antennas -report_file $change_dir/antenna.rpt

set violations 0
if {[file exists $change_dir/drc.rpt]} {
    set channel [open $change_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts $report "Router violations: $violations"
close $report

# Cells that the change added, antenna diodes included, for the fix stage
set channel [open $change_dir/added.txt w]
foreach inst [$block getInsts] {
    if {![info exists location_before([$inst getName])]} { puts $channel [$inst getName] }
}
close $channel
write_db [stage_db change]
report_design_area
