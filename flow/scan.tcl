# ----------------------------------------------------------------------------
# scan.tcl : scan chains stitched by placement location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_stage [stage_db place]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc core_net_of_port {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} { return [[$inst findITerm p2c] getNet] }
    }
    utl::error FLW 401 "No input pad on port $port"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan ports
# ============================================================================

set chain_count 4
set core_clock  [core_net_of_port core_clk]
set test_mode   [core_net_of_port test_mode]
set scan_enable [core_net_of_port scan_en]
set scan_inputs {}
set scan_muxes  {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend scan_inputs [core_net_of_port host_data\[$k\]]
    set mux [$block findInst u_scan_out_mux_$k]
    if {$mux eq "NULL"} { utl::error FLW 402 "u_scan_out_mux_$k not found" }
    lappend scan_muxes $mux
}

# ============================================================================
# Scan flops and their clock edge in test mode
# ============================================================================

# Follows a clock pin back to the core_clk pad with test_mode at 1 and the
# gates open, and returns the number of inversions on the way, or -1 where
# the path reaches anything else.
proc clock_inversions {net} {
    global clock_cache core_clock test_mode
    set start $net
    if {[info exists clock_cache($start)]} { return $clock_cache($start) }
    set inversions 0
    while {$net ne $core_clock} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [set clock_cache($start) -1] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_1                 { set pin CLK }
            sg13g2_buf_* - sg13g2_dlygate* { set pin A }
            sg13g2_inv_*                   { set pin A; incr inversions }
            sg13g2_mux2_* {
                if {[[$inst findITerm S] getNet] ne $test_mode} { return [set clock_cache($start) -1] }
                set pin A1
            }
            default { return [set clock_cache($start) -1] }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return [set clock_cache($start) $inversions]
}

set rising  {}
set falling {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set inversions [clock_inversions [[$inst findITerm CLK] getNet]]
    if {$inversions < 0} { utl::error FLW 403 "[$inst getName]: clock is not core_clk in test mode" }
    if {$inversions % 2} { lappend falling $inst } else { lappend rising $inst }
}
puts "Scan flops: [expr {[llength $rising] + [llength $falling]}], rising edge [llength $rising],\
      falling edge [llength $falling]"

# ============================================================================
# Synchronisers
# ============================================================================

# Each first stage is stitched straight into its own second stage, so its
# output drives that register alone and no chain can end on it.
set second_stage {}
foreach inst $rising {
    if {![string match sync_2ff* [[$inst getModule] getName]] || ![string match *first_q* [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] getModule] eq [$inst getModule]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} { utl::error FLW 404 "[$inst getName]: no second stage found" }
    dict set second_stage $inst $next
}
puts "Synchroniser stages paired: [dict size $second_stage]"

# ============================================================================
# Chain order
# ============================================================================

# Rising-edge flops are split into four horizontal bands of equal count,
# chain 0 at the top like the scan pads. Each band is walked from west to
# east in columns 30 um wide, up one column and down the next, which gave
# the shortest scan wiring of the widths tried (15 to 60 um).
set column_width [expr {round(30.0 * $dbu)}]
set core_left    [[$block getCoreArea] xMin]

set paired [dict values $second_stage]
set units {}
foreach inst $rising {
    if {$inst in $paired} continue
    lassign [center_of $inst] x y
    set members [list $inst]
    if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    lappend units [list $x $y $members]
}
set units [lsort -integer -decreasing -index 1 $units]

set flop_count [llength $rising]
set chains {}
set filled 0
set taken  0
for {set k 0} {$k < $chain_count} {incr k} {
    set target [expr {round(($k + 1) * $flop_count / double($chain_count))}]
    set band {}
    while {$taken < [llength $units] && $filled < $target} {
        set unit [lindex $units $taken]
        lappend band $unit
        incr filled [llength [lindex $unit 2]]
        incr taken
    }
    set keyed {}
    foreach unit $band {
        lassign $unit x y members
        set column [expr {($x - $core_left) / $column_width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $members]
    }
    set order {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
}

# ============================================================================
# Stitching
# ============================================================================

# The scan-out muxes held A1 low through one tie cell, which is kept for the
# falling-edge flops below.
set scan_out_tie [[driver_of [[[lindex $scan_muxes 0] findITerm A1] getNet]] getInst]

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

file mkdir $build_dir/scan
set report [open $build_dir/scan/chains.rpt w]
puts $report [format "%-6s %-14s %-14s %8s %10s  %s" chain scan_in scan_out length wire_um last_register]
for {set k 0} {$k < $chain_count} {incr k} {
    set order    [lindex $chains $k]
    set previous [lindex $scan_inputs $k]
    lassign [center_of [[driver_of $previous] getInst]] last_x last_y
    set wire 0
    foreach inst $order {
        reconnect $inst SCD $previous
        reconnect $inst SCE $scan_enable
        set previous [output_net $inst]
        lassign [center_of $inst] x y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    set mux [lindex $scan_muxes $k]
    reconnect $mux A1 $previous
    lassign [center_of $mux] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    puts $report [format "%-6d %-14s %-14s %8d %10.0f  %s" $k host_data\[$k\] head_data\[$k\] [llength $order] \
        [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
}

# The head_clk divider toggles on the falling edge of core_clk and keeps
# running in shift, as the shift constraints assume, so it stays out of the
# chains, with its scan enable and scan input tied low. Its output net is
# dont_touch from placement. The freed tie cell is moved beside it and
# legalised below.
set tie_net [[$scan_out_tie findITerm L_LO] getNet]
foreach inst $falling {
    reconnect $inst SCE $tie_net
    reconnect $inst SCD $tie_net
    puts $report "left out: [$inst getName] (falling edge), SCE and SCD tied low"
}
if {[llength $falling]} {
    lassign [[lindex $falling 0] getLocation] x y
    $scan_out_tie setLocation $x $y
    $scan_out_tie setPlacementStatus PLACED
} else {
    odb::dbInst_destroy $scan_out_tie
    odb::dbNet_destroy $tie_net
}
close $report

# ============================================================================
# Checks
# ============================================================================

set stitched {}
foreach order $chains { foreach inst $order { dict incr stitched [$inst getName] } }
set repeated [llength [lmap {name count} $stitched { expr {$count > 1 ? $name : [continue]} }]]
set missing  [expr {[llength $rising] - [dict size $stitched]}]
if {$repeated || $missing} { utl::error FLW 405 "Chains repeat $repeated and miss $missing rising-edge flops" }

foreach order $chains {
    set last [lindex $order end]
    if {[dict exists $second_stage $last]} { utl::error FLW 406 "A chain ends on [$last getName]" }
}

set lengths [lmap order $chains { llength $order }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
    utl::error FLW 407 "Chains out of balance: $lengths"
}

# ============================================================================
# Legalisation and database
# ============================================================================

# Every other cell is locked around legalisation, so that only the tie cell
# moves and the mirroring chosen at placement stays.
set held {}
foreach inst [$block getInsts] {
    if {$inst ne $scan_out_tie && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_connect
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

write_db [stage_db scan]
