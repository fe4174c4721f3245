# ----------------------------------------------------------------------------
# fix.tcl : last setup paths of the ECO, on its extracted parasitics
# ----------------------------------------------------------------------------

# The ECO's repair steps time their own edits on wire-load estimates
# (EST-0027), so a gate that they leave driving a long wire shows only on the
# extracted SPEF. In the release run of commit ab92c75 a nor2_2 in
# u_head_out drove 0.200 pF at 1.294 ns of slew on the read path of
# u_band_ram0 (1.013 ns in one stage, setup -0.237 ns at slow), and repair
# found no move. This stage reads the ECO's final SPEF, takes every setup
# path at slow within the margin, and gives each standard-cell driver on it
# whose output edge is slower than the limit a strong buffer beside it, so
# that the gate drives only the buffer and the buffer the wire. It then
# legalises and reroutes what it touched, as the ECO's steps do.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 10

set fix_dir $build_dir/fix
file mkdir $fix_dir

load_stage [stage_db eco]
set ::clock_tree_built 1
read_sdc $sdc_func
set_false_path -to [get_ports {head_data[*] head_valid}]
source $project_root/flow/wire_rc.tcl
foreach corner [dict keys $corners] {
    set spef $build_dir/eco/eco_$corner.spef
    if {![file exists $spef]} { utl::error FLW 701 "No ECO parasitics $spef" }
    read_spef -corner $corner $spef
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Setup margin as in the ECO's repair steps; a clean stage's output edge is
# 0.3 ns at most on this design at slow, so 0.4 ns marks a weak driver.
set setup_margin 0.05
set slew_limit   0.4
set buffer_cell  sg13g2_buf_8

proc worst {scene side} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack] 0]
    return [sta::time_sta_ui [$path slack]]
}
proc violators {scene side} {
    return [llength [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
}
proc timing_line {label} {
    return [format "%-26s setup slow %7.3f  hold slow %7.3f (%d)  hold fast %7.3f (%d)" $label \
        [worst slow max] [worst slow min] [violators slow min] [worst fast min] [violators fast min]]
}

set summary [open $fix_dir/summary.rpt w]
puts $summary [timing_line "eco, func"]
flush $summary

# ============================================================================
# Weak drivers on the paths within the margin
# ============================================================================

set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
set nets {}
set report [open $fix_dir/fix.rpt w]
puts $report "Setup paths at slow within $setup_margin ns and their drivers slower than $slew_limit ns"
foreach end $ends {
    puts $report [format "\n%8.3f %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_leaf]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} { utl::error FLW 702 "No edge at [get_full_name $pin]" }
        if {$slew <= $slew_limit} continue
        puts $report [format "         %-60s %-18s slew %.3f" [get_full_name $pin] [$master getName] $slew]
        dict set nets [$net getName] $iterm
    }
}

# Cells that exist now stay locked through legalisation, so that only the
# new buffers move; the incremental global route records the edits.
set existing {}
foreach inst [$block getInsts] {
    set location_before([$inst getName]) [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend existing $inst }
}
global_route -start_incremental
set added 0
dict for {name iterm} $nets {
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $buffer_cell -net $name \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name fix_[incr added]
    puts $report "Buffered $name"
}
close $report
puts $summary "weak drivers buffered      $added"
puts $summary [timing_line "buffered, func (estimate)"]

# ============================================================================
# Legalisation and incremental routing, as in the ECO's steps
# ============================================================================

foreach inst $existing { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists location_before($name)] || $location_before($name) ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
    }
}
set rerouted [llength [lsort -unique $rerouted]]
puts "Cells added or moved: [llength $changed]"
puts "Nets rerouted: $rerouted"

set route_args [list -output_drc $fix_dir/drc.rpt -droute_end_iter 40 -verbose 1]
file delete $fix_dir/drc.rpt
global_route -end_incremental -congestion_report_file $fix_dir/congestion.rpt
if {[llength $changed]} {
    detailed_route {*}$route_args
    for {set round 0} {$round < 2} {incr round} {
        if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} break
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $fix_dir/antenna.rpt

file mkdir [file dirname [stage_db fix]]
write_db [stage_db fix]

set violations 0
if {[file exists $fix_dir/drc.rpt]} {
    set channel [open $fix_dir/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts $summary "detailed route             router violations $violations, nets rerouted $rerouted"
close $summary
report_design_area
