# ----------------------------------------------------------------------------
# fix.tcl : timing and electrical repair of the FRAME_DONE change
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 10

set fix_dir $build_dir/fix
file mkdir $fix_dir

load_stage [stage_db change]
set ::clock_tree_built 1
read_sdc $sdc_func
set_false_path -to [get_ports {head_data[*] head_valid}]
source $project_root/flow/wire_rc.tcl
foreach corner [dict keys $corners] {
    set spef $build_dir/eco/change_$corner.spef
    if {![file exists $spef]} { utl::error FLW 821 "No parasitics $spef" }
    read_spef -corner $corner $spef
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# ============================================================================
# Cells of release 1.0 stay as they are
# ============================================================================

# Only the change's own cells may be sized or buffered: a resized cell of
# release 1.0 would have to move, and its placement is kept.
set added {}
set channel [open $build_dir/change/added.txt]
foreach name [split [string trim [read $channel]] \n] { dict set added $name 1 }
close $channel
set held 0
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}

proc worst {scene side} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack] 0]
    return [sta::time_sta_ui [$path slack]]
}
proc violators {scene side} {
    return [llength [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
}
# report_check_types prints and returns nothing, so its report is read back.
# As in release 1.0's tidy step, clock nets and the board side of the pads
# are left out: the sign-off takes the board load through the pads' tables.
proc electrical {} {
    set file $::fix_dir/electrical.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {![string match *VIOLATED* $line]} continue
        set iterm [sta::sta_to_db_pin [get_pins [lindex $line 0]]]
        if {$iterm eq "NULL" || $iterm eq ""} { utl::error FLW 822 "Unparsed electrical line: $line" }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        incr count
    }
    close $channel
    return $count
}
proc timing_line {label} {
    return [format "%-26s setup slow %7.3f  hold slow %7.3f (%d)  hold fast %7.3f (%d)  electrical %d" $label \
        [worst slow max] [worst slow min] [violators slow min] [worst fast min] [violators fast min] [electrical]]
}

set summary [open $fix_dir/summary.rpt w]
puts $summary "cells held                 $held of release 1.0, [dict size $added] of the change free"
puts $summary [timing_line "change, func"]
flush $summary

# ============================================================================
# Repair, where the change needs it
# ============================================================================

set hold_margin  0.10
set setup_margin 0.05
set needed [expr {[violators slow max] || [violators slow min] || [violators fast min] || [electrical]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_before($name)   [[$inst getMaster] getName]
    set location_before($name) [$inst getLocation]
}
if {$needed} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    puts $summary [timing_line "repaired, func"]

    # New and resized cells are legalised with every other cell locked.
    foreach inst [$block getInsts] {
        if {[info exists master_before([$inst getName])] && $master_before([$inst getName]) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose

    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
            && $location_before($name) eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend rerouted [$net getName]
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $fix_dir/drc.rpt -droute_end_iter 40 -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} break
        detailed_route {*}$route_args
    }
    puts $summary "detailed route             nets rerouted [llength [lsort -unique $rerouted]]"
} else {
    puts $summary "no repair needed: no setup, hold or electrical violation"
}
check_antennas -report_file $fix_dir/antenna.rpt

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
close $summary
write_db [stage_db fix]
