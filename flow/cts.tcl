# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro and divider branches, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 6

# ============================================================================
# Scan shift hold
# ============================================================================

# The functional constraints hold scan_en at 0, so the scan paths are
# repaired for hold in a session of their own, on the shift constraints.
if {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) eq "shift"} {
    load_stage [stage_db cts]
    set ::clock_tree_built 1
    read_sdc $sdc_shift
    source $project_root/flow/wire_rc.tcl
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0.08 -verbose
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -min > $build_dir/cts/shift_hold.rpt
    report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/cts/shift_hold.rpt
    write_db [stage_db cts]
    exit
}

# ============================================================================
# Forwarded clock, one corner at a time
# ============================================================================

# With several corners in one session the head_clk latency mixes them (the
# slow lane data against the fast strobe), so the head lanes are judged in a
# session for each corner after the main one: the slow session sizes the
# delay after the divider for setup, the fast one checks hold.
if {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) in {slow fast}} {
    set corner $::env(CTS_STEP)
    foreach file [corner_libs $corner] { read_liberty $file }
    read_db [stage_db cts]
    set ::clock_tree_built 1
    read_sdc $sdc_func
    source $project_root/flow/wire_rc.tcl
    estimate_parasitics -placement

    set block      [ord::get_db_block]
    set head_ports [get_ports {head_data[*] head_valid}]
    set setup_goal 0.5
    set hold_goal  1.0
    proc head_slack {side} {
        set path [lindex [find_timing_paths -path_delay $side -to $::head_ports] 0]
        return [sta::time_sta_ui [$path slack]]
    }

    # The pad's own net leaves the last delay cell; more cells go in there.
    foreach iterm [[[$block findBTerm head_clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { set pad_input [$inst findITerm c2p] }
    }
    set added 0
    if {$corner eq "slow"} {
        while {[head_slack max] < $setup_goal && [head_slack min] > $hold_goal + 0.8 && $added < 3} {
            set pad_net [$pad_input getNet]
            $pad_net setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$pad_net getName] \
                -buffer_name head_clk_delay_extra_[incr added]]
            set buffer [$block findInst [get_full_name $buffer]]
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
            estimate_parasitics -placement
        }
        if {$added} {
            detailed_placement
            estimate_parasitics -placement
            write_db [stage_db cts]
        }
    }
    set setup [head_slack max]
    set hold  [head_slack min]
    set report [open $build_dir/cts/forwarded_$corner.rpt w]
    puts $report [format "Head lanes at %s: setup %.3f ns, hold %.3f ns, delay cells added %d" $corner $setup $hold $added]
    close $report
    report_checks -path_delay max -to $head_ports -format full_clock_expanded >> $build_dir/cts/forwarded_$corner.rpt
    report_checks -path_delay min -to $head_ports -format full_clock_expanded >> $build_dir/cts/forwarded_$corner.rpt
    puts [format "Head lanes at %s: setup %.3f ns, hold %.3f ns, delay cells added %d" $corner $setup $hold $added]
    if {$setup < 0.0 || $hold < 0.0} { utl::error FLW 310 "Head lanes miss timing at $corner" }
    exit
}

# ============================================================================
# Design
# ============================================================================

load_stage [stage_db spares]
read_sdc $sdc_func
source $project_root/flow/wire_rc.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report_dir $build_dir/cts
file mkdir $report_dir

# Tree settings. The kit's Liberty allows a fanout of 8, on clock nets too.
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clock pins are scheduled this far ahead of their unit's registers at
# the slow corner, inside the window of 0 to 0.3 ns. The lead shrinks at the
# fast corner, and a lead of 0.20 ns on the placement estimate left two pins
# up to 17 ps late at fast on the extracted wires, so it is aimed higher.
set sram_lead_target 0.25

# ============================================================================
# Netlist queries
# ============================================================================

source $project_root/flow/clock_leaves.tcl

proc um {value} { return [expr {round($value * $::dbu)}] }

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The signal pin of a pad that faces the core, on the net of a port.
proc pad_core_iterm {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        foreach name {p2c c2p} {
            set pad_iterm [$inst findITerm $name]
            if {$pad_iterm ne "NULL" && [$pad_iterm getNet] ne "NULL"} { return $pad_iterm }
        }
    }
    utl::error FLW 301 "No pad found on port $port"
}

# The register that drives an output pad, through repeaters and the scan-out
# multiplexers (lane data on A0).
proc register_behind {net} {
    while {1} {
        set inst [[driver_iterm $net] getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A0] getNet]
        } elseif {[is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 302 "Unexpected cell [$inst getName] on an output path"
        }
    }
}

# Clock pins of the registers on a tree, by instance name prefix.
proc tree_register_pins {root prefix} {
    set pins {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            if {[string match $prefix* [$inst getName]]} { lappend pins [pin_name $iterm] }
        }
    }
    return $pins
}

# Late clock latency at a pin, less the time of the clock edge it follows.
proc latency {pin offset} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] - $offset}]
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [latency $pin 0.0]}] }
    return [expr {$sum / [llength $pins]}]
}

# ============================================================================
# Root clock gates
# ============================================================================

# The five unit gates are moved to the root of the tree, just inside the
# core above the core_clk pad, so that an idle chip stops its whole tree.
set root_iterm [pad_core_iterm core_clk]
set root_net   [$root_iterm getNet]
lassign [iterm_center $root_iterm] root_x root_y
set gate_y [um [expr {[lindex $core_origin 1] + 6.0}]]

set gates {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates [$iterm getInst] }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != 5} { utl::error FLW 303 "Expected 5 root clock gates, found [llength $gates]" }
foreach gate $gates offset {-2 -1 0 1 2} {
    $gate setLocation [expr {$root_x + $offset * [um 14.0]}] $gate_y
    $gate setPlacementStatus PLACED
    puts [format "Root gate %-44s at %.1f %.1f" [$gate getName] \
        [expr {($root_x + $offset * [um 14.0]) / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}

# ============================================================================
# Scan enable and scan fanout
# ============================================================================

# Both modes hold scan_en constant, so placement left its 6,000 loads on one
# net. Its case analysis is lifted in this session until the SDC is read
# again after the tree, so that repair_design buffers the net, and with it
# the flop outputs that the scan connections took over the fanout limit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Sinks held off the tree builder
# ============================================================================

# The tree builder puts every SRAM on one macro tree of its own, with no
# relation to the registers of its unit, and it cannot see that the divider
# follows the slower falling edge of the pad. These sinks are taken off their
# nets here and hung back on the built tree at a chosen depth below.
# Each entry: pin to reconnect, pin to time, root net, edge offset, registers
# to schedule against, lead.
set held {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set unit [join [lrange [split [$inst getName] /] 0 1] /]/
        lappend held [dict create pin [pin_name $iterm] timed [pin_name $iterm] root [$net getName] \
            offset 0.0 unit $unit lead $sram_lead_target]
        $iterm disconnect
    }
}

# The spare flops stand alone, up to 200 um from other registers of their
# unit, and the tree builder hung them 0.1 to 0.2 ns behind their branch on
# long wires, which made the latest core_clk sinks. Each is hung back at its
# tree's mean.
foreach inst [$block getInsts] {
    if {![string match spare_*_sdfrbpq_1_* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lappend held [dict create pin [pin_name $iterm] timed [pin_name $iterm] root [$net getName] \
        offset 0.0 unit u_core/ lead 0.0 batch 1]
    $iterm disconnect
}

# The divider is found from the head_clk pad, behind its delay cells. Its
# clock comes from an inverter on the ungated root net.
set divider [register_behind [[pad_core_iterm head_clk] getNet]]
set divider_clock [$divider findITerm CLK]
set divider_driver [driver_iterm [$divider_clock getNet]]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
if {[is_repeater [$divider_driver getInst]]} {
    set divider_hung [[$divider_driver getInst] findITerm A]
} else {
    set divider_hung $divider_clock
}
set lane_registers {}
foreach port [concat [lmap bit [lsearch -all [lrepeat 16 x] x] {string cat head_data\[$bit\]}] head_valid] {
    lappend lane_registers "[[register_behind [[pad_core_iterm $port] getNet]] getName]/CLK"
}
lappend held [dict create pin [pin_name $divider_hung] timed [pin_name $divider_clock] \
    root [[$divider_hung getNet] getName] offset $half_period lanes $lane_registers lead 0.0]
$divider_hung disconnect

puts "Sinks held off the tree: [llength $held]"
foreach entry $held { puts "  [dict get $entry pin] on [dict get $entry root]" }

# ============================================================================
# Clock tree synthesis
# ============================================================================

# Non-default rules are left off: repair_timing stops with ODB-0445 on nets
# that carry them.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -apply_ndr none -repair_clock_nets

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# ============================================================================
# Leaf buffers beside their registers
# ============================================================================

lassign [place_clock_leaves clkleaf] leaves_moved leaves_added
puts "Leaf buffers moved: [llength $leaves_moved], added: $leaves_added"
estimate_parasitics -placement
set branch_leaves [hang_branch_registers clkregister]
puts "Leaf buffers for registers on branch nets: $branch_leaves"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Latency balance between the trees
# ============================================================================

# The tree builder balances the ungated registers and the five gated trees
# only coarsely (1.9 to 2.8 ns at the slow corner on the first run). Each
# early tree gets a chain of buffers at its root, sized from the measured
# difference to the latest tree.
set balance_roots {}
set register_root [$block findNet [$root_net getName]_regs]
if {$register_root ne "NULL"} { lappend balance_roots [$register_root getName] }
foreach gate $gates { lappend balance_roots [[[$gate findITerm GCLK] getNet] getName] }

set balance_step  0.12
set balance_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    if {![balance_trees $balance_roots "Balance pass $pass" clkbalance]} break
    estimate_parasitics -placement
}

# In the shift mode the test multiplexers put the host_clk and spi_sck trees
# on core_clk, behind their short trees of the functional mode. Each
# multiplexer's core_clk input gets a chain of its own, sized so that these
# trees land on the core_clk trees in shift; the functional mode does not
# see it.
set latest [tcl::mathfunc::max {*}[lmap name $balance_roots {tree_mean [$block findNet $name]}]]
set test_muxes {}
foreach net [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
            lappend test_muxes [$iterm getInst]
        }
    }
}
set shift_buffer sg13g2_buf_2
for {set pass 0} {$pass < 3} {incr pass} {
    set inserted 0
    foreach mux $test_muxes {
        set name [$mux getName]
        set tree [tree_mean [[$mux findITerm X] getNet]]
        if {$tree eq ""} continue
        set shifted [expr {[latency $name/A1 0.0] + $tree - [latency $name/A0 0.0]}]
        set stages [expr {int(floor(($latest - $shifted) / $balance_step + 0.5))}]
        puts [format "Shift pass %d %-40s latency %.3f, %d stages" $pass $name $shifted $stages]
        lassign [$mux getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $shift_buffer -load_pins [get_pins $name/A1] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clkshift_[incr balance_count]
            incr inserted
        }
    }
    if {!$inserted} break
    estimate_parasitics -placement
}

# ============================================================================
# Held sinks hung back on the tree
# ============================================================================

# Each held sink gets a buffer of its own, driven from the tree net and of
# the size whose latency lands nearest the target. A few trials are timed in
# place, and each corrects the delay assumed for its cell in the next.
set branch_delay {
    sg13g2_buf_1          0.22
    sg13g2_buf_2          0.18
    sg13g2_buf_4          0.15
    sg13g2_buf_8          0.14
    sg13g2_dlygate4sd1_1  0.38
    sg13g2_dlygate4sd2_1  0.55
    sg13g2_dlygate4sd3_1  0.75
}
set branch_count   0

proc sink_iterm {pin} {
    return [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]]
}

proc connect_branch {net master_name pin location} {
    global block branch_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbranch_[incr branch_count]]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkbranch_net_$branch_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [sink_iterm $pin] connect $output
    return $buffer
}

proc remove_branch {buffer pin} {
    set output [[$buffer findITerm X] getNet]
    set sink [sink_iterm $pin]
    if {[$sink getNet] eq $output} { $sink disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# A place for the branch buffer beside the sink, outside the macro and its halo.
proc branch_location {pin} {
    set inst [$::block findInst [file dirname $pin]]
    lassign [iterm_center [$inst findITerm [file tail $pin]]] x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set gap [um [expr {$::macro_halo + 2.0}]]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $gap}]
        } else {
            set y [expr {[$box yMax] + $gap}]
        }
    }
    return [list $x $y]
}

proc distance_to_net {net location} {
    lassign $location x y
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Target latency, branch location and every tree net and buffer size with a
# predicted latency, for one held sink
proc branch_plan {entry} {
    global block dbu branch_delay
    set pin    [dict get $entry pin]
    set offset [dict get $entry offset]
    set root   [$block findNet [dict get $entry root]]
    if {[dict exists $entry lanes]} {
        set target [mean_latency [dict get $entry lanes]]
    } else {
        set registers [tree_register_pins $root [dict get $entry unit]]
        if {![llength $registers]} { utl::error FLW 304 "No registers of [dict get $entry unit] on [$root getName]" }
        set target [expr {[mean_latency $registers] - [dict get $entry lead]}]
    }
    set location [branch_location $pin]

    set options {}
    # The shift chains ahead of the test multiplexers are left out: a branch
    # hung on one loaded its last buf_2 with 0.22 pF and made the host_clk
    # tree 0.55 ns late in the shift mode (run 009).
    foreach net [tree_nets $root] {
        set driver [driver_iterm $net]
        if {$driver eq "" || [string match clkbranch_* [[$driver getInst] getName]]
            || [string match *clkshift_* [[$driver getInst] getName]]} continue
        # The divider follows the falling edge, so its branch starts from
        # the falling arrival on the tree.
        if {$offset > 0.0} {
            set arrival [expr {[get_property [get_pins [pin_name $driver]] arrival_max_fall] - $offset}]
        } else {
            set arrival [latency [pin_name $driver] 0.0]
        }
        set distance [expr {[distance_to_net $net $location] / double($dbu)}]
        if {$distance > 600.0} continue
        foreach master [dict keys $branch_delay] {
            lappend options [list $net $master [expr {$arrival + 0.0004 * $distance}]]
        }
    }
    if {![llength $options]} { utl::error FLW 305 "No tree net within reach of $pin" }
    return [list $target $location $options]
}

# The untried option whose predicted latency lands nearest the target, on a
# net with room for one more load. Release 2.0's first release run (run 016)
# hung branches of spare flops and SRAM pins on four tree nets that already
# drove eight loads, and the sign-off's electrical check failed on their
# fanout of 9; the tree builder keeps to the limit, but a branch added after
# it is counted here (net_loads, clock_leaves.tcl).
proc best_option {options tried target} {
    global branch_delay
    set ranked [lsort -real -index 0 [lmap option $options {
        lassign $option net master base
        if {[list $net $master] in $tried} continue
        if {[net_loads $net] >= $::clock_fanout_limit} continue
        list [expr {abs($base + [dict get $branch_delay $master] - $target)}] $net $master $base
    }]]
    return [lrange [lindex $ranked 0] 1 end]
}

# A branch that lands early widens the core_clk skew, whose earliest pins
# are these SRAM branches, while one that lands late only shortens a lead
# that has room to 0.3 ns, so an early miss counts twice.
proc miss {error} {
    return [expr {$error < 0.0 ? -2.0 * $error : $error}]
}

set branch_table {}
foreach entry $held {
    if {[dict exists $entry batch]} continue
    set pin    [dict get $entry pin]
    set timed  [dict get $entry timed]
    set offset [dict get $entry offset]
    lassign [branch_plan $entry] target location options
    set best ""
    set tried {}
    for {set trial 0} {$trial < 6} {incr trial} {
        set option [best_option $options $tried $target]
        if {![llength $option]} break
        lassign $option net master base
        lappend tried [list $net $master]
        set buffer [connect_branch $net $master $pin $location]
        estimate_parasitics -placement
        set reached [latency $timed $offset]
        dict set branch_delay $master [expr {$reached - $base}]
        set error [expr {$reached - $target}]
        puts [format "  %-50s trial %d %-13s on %-40s latency %.3f target %.3f" $pin $trial $master \
            [$net getName] $reached $target]
        if {$best eq "" || [miss $error] < [miss [lindex $best 1]]} {
            if {$best ne ""} { remove_branch [lindex $best 0] $pin }
            set best [list $buffer $error [$net getName] $reached $master]
        } else {
            remove_branch $buffer $pin
            [sink_iterm $pin] connect [[[lindex $best 0] findITerm X] getNet]
        }
        if {[miss [lindex $best 1]] < 0.03} break
    }
    lassign $best buffer error net reached master
    lappend branch_table [list $pin $net $master $target $reached]
}

# The spare flops are hung in passes, since timing each of 75 branches on
# its own took 10 s a trial: every flop takes its best option, the trees are
# timed once, and those still 0.05 ns or more off their target try their
# next option in the next pass, keeping the better of the two.
set spare_plans {}
foreach entry $held {
    if {![dict exists $entry batch]} continue
    lassign [branch_plan $entry] target location options
    dict set spare_plans [dict get $entry pin] [dict create target $target location $location options $options \
        tried {} best "" trial ""]
}
for {set pass 0} {$pass < 4} {incr pass} {
    set trials 0
    dict for {pin plan} $spare_plans {
        if {[dict get $plan best] ne "" && abs([lindex [dict get $plan best] 1]) < 0.05} continue
        set option [best_option [dict get $plan options] [dict get $plan tried] [dict get $plan target]]
        if {![llength $option]} continue
        lassign $option net master base
        dict set spare_plans $pin tried [concat [dict get $plan tried] [list [list $net $master]]]
        set buffer [connect_branch $net $master $pin [dict get $plan location]]
        dict set spare_plans $pin trial [list $buffer $net $master $base]
        incr trials
    }
    if {!$trials} break
    estimate_parasitics -placement
    set off 0
    dict for {pin plan} $spare_plans {
        if {[dict get $plan trial] eq ""} continue
        lassign [dict get $plan trial] buffer net master base
        set reached [latency $pin 0.0]
        set error [expr {$reached - [dict get $plan target]}]
        set best [dict get $plan best]
        if {$best eq "" || [miss $error] < [miss [lindex $best 1]]} {
            if {$best ne ""} { remove_branch [lindex $best 0] $pin }
            dict set spare_plans $pin best [list $buffer $error [$net getName] $reached $master]
        } else {
            remove_branch $buffer $pin
            [sink_iterm $pin] connect [[[lindex $best 0] findITerm X] getNet]
        }
        dict set spare_plans $pin trial ""
        if {abs([lindex [dict get $spare_plans $pin best] 1]) >= 0.05} { incr off }
    }
    puts [format "Spare flop pass %d: %d branches timed, %d still 0.05 ns or more off" $pass $trials $off]
}
dict for {pin plan} $spare_plans {
    lassign [dict get $plan best] buffer error net reached master
    lappend branch_table [list $pin $net $master [dict get $plan target] $reached]
}
estimate_parasitics -placement

# ============================================================================
# Late leaves
# ============================================================================

# A leaf far from its parent, such as the one of the head_line_start
# synchroniser beside its pad, lands 0.2 ns behind the other registers on
# its long input wire and sets the skew (3.238 ns against 3.038 ns for the
# 99th percentile at slow). Each leaf whose registers are more than 0.05 ns
# behind that percentile is hung one level up the tree, and kept there if
# its registers then arrive earlier, but not before the 1st percentile.
proc leaf_arrivals {} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
        set pin [get_pins [pin_of $iterm]]
        if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq "-INF" || $arrival >= $::half_period} continue
        dict lappend leaves [[$driver getInst] getName] $arrival
    }
    return $leaves
}

proc leaf_latest {inst} {
    set arrivals {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend arrivals [get_property [get_pins [pin_of $iterm]] arrival_max_rise] }
    }
    return [tcl::mathfunc::max {*}$arrivals]
}

set leaves [leaf_arrivals]
set arrivals [lsort -real [concat {*}[dict values $leaves]]]
set body_low  [lindex $arrivals [expr {int(0.01 * [llength $arrivals])}]]
set body_high [lindex $arrivals [expr {int(0.99 * [llength $arrivals])}]]
puts [format "Registers on core_clk %d: 1st percentile %.3f, 99th %.3f, latest %.3f" \
    [llength $arrivals] $body_low $body_high [lindex $arrivals end]]
dict for {name times} $leaves {
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest <= $body_high + 0.05} continue
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set parent_net [$input getNet]
    set parent [driver_iterm $parent_net]
    if {$parent eq "" || ![is_repeater [$parent getInst]]} continue
    set upper_net [[[$parent getInst] findITerm A] getNet]
    if {[net_loads $upper_net] >= $clock_fanout_limit} {
        puts [format "Late leaf %-40s %.3f, left (%s drives %d loads)" $name $latest [$upper_net getName] \
            [net_loads $upper_net]]
        continue
    }
    $input disconnect
    $input connect $upper_net
    estimate_parasitics -placement
    set moved [leaf_latest $leaf]
    if {$moved < $latest && $moved >= $body_low} {
        puts [format "Late leaf %-40s %.3f, hung on %s: %.3f" $name $latest [$upper_net getName] $moved]
    } else {
        $input disconnect
        $input connect $parent_net
        estimate_parasitics -placement
        puts [format "Late leaf %-40s %.3f, left (%.3f one level up)" $name $latest $moved]
    }
}

# ============================================================================
# Timing repair
# ============================================================================

detailed_placement
estimate_parasitics -placement
repair_design

# The head lanes are left out of this repair: here their capture clock would
# be timed at the fast corner against slow data. They are judged one corner
# at a time above, and this exception lives only in this session.
set_false_path -to [get_ports {head_data[*] head_valid}]
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.08 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db [stage_db cts]

# ============================================================================
# Reports
# ============================================================================

set summary [open $report_dir/clock_branches.rpt w]
puts $summary "Held sinks after the tree, slow corner, placement parasitics"
puts $summary [format "%-52s %-40s %-13s %8s %8s" sink "tree net" buffer target latency]
foreach row $branch_table {
    lassign $row pin net master target reached
    puts $summary [format "%-52s %-40s %-13s %8.3f %8.3f" $pin $net $master $target $reached]
}
close $summary

report_cts -out_file $report_dir/cts.rpt
report_clock_skew > $report_dir/skew.rpt
report_worst_slack -max > $report_dir/slack.rpt
report_worst_slack -min >> $report_dir/slack.rpt
report_tns >> $report_dir/slack.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/hold_fast.rpt
report_checks -scenes slow -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/hold_slow.rpt
