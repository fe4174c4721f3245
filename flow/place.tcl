# ----------------------------------------------------------------------------
# place.tcl : timing-driven global and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage [stage_db floorplan]
read_sdc $sdc_func
source $project_root/flow/wire_rc.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# ============================================================================
# Forwarded clock path
# ============================================================================

# The path from the head_clk divider through its delay cells to the pad is
# both a clock and the data of the generated clock on the head_clk port, and
# rebuffering it in timing-driven placement aborts the timer (an index out of
# range in RequiredCmp::requiredsSave). Its nets are kept as built: the path
# is balanced by hand against the lane registers.
set block [ord::get_db_block]
set port_net [[$block findBTerm head_clk] getNet]
foreach iterm [$port_net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set inst [$iterm getInst] }
}
set forwarded_nets {}
while {$inst ne "" && ![[$inst getMaster] isSequential]} {
    set driven {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $port_net && [$iterm isInputSignal]} { lappend driven $net }
    }
    if {[llength $driven] != 1} { utl::error FLW 201 "head_clk path: [$inst getName] has [llength $driven] inputs" }
    set net [lindex $driven 0]
    $net setDoNotTouch 1
    lappend forwarded_nets [$net getName]
    set inst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
}
puts "Forwarded clock nets kept: $forwarded_nets"

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# Tie cells beside their loads. One tie cell held 143 SRAM BIST inputs in
# an earlier run, over the SRAM's 0.38 ns input slew at fast. The command
# gives every load its own cell here, whatever the fanout limit.
foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation $tie_separation -max_fanout $tie_fanout [lindex [get_lib_pins */$port] 0]
}

# ============================================================================
# SRAM outputs
# ============================================================================

# Each SRAM output drives a short net to a buffer beside the macro, unless
# its only load is a register already there. The macro's output is then
# loaded by a few femtofarads, and repair_design sizes the long net behind
# the buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
        set y [expr {$south ? [$box yMin] - round(($macro_halo + 2.0) * $dbu) : [$box yMax] + round(($macro_halo + 2.0) * $dbu)}]
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            lassign [[$load getInst] getLocation] load_x load_y
            if {[[[$load getInst] getMaster] isSequential]
                && abs($load_x - $x) + abs($load_y - $y) < round($sram_output_reach * $dbu)} continue
        }
        set name [$net getName]
        insert_buffer -buffer_cell $sram_output_buffer -net [get_nets $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_out_[incr sram_buffers]
        [$iterm getNet] setDoNotTouch 1
    }
}
puts "SRAM output buffers: $sram_buffers"

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db [stage_db place]

# ============================================================================
# Reports
# ============================================================================

set report_dir $build_dir/place

# Worst and total negative slack by capture clock, setup at slow and hold at
# fast. Before the tree the clocks are ideal, so a forwarded clock such as
# head_clk still lacks its own insertion delay here.
proc slack_table {scene side} {
    set rows {}
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$path target_clk]
        set name [expr {$clock eq "NULL" ? "max_delay" : [get_name $clock]}]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $rows $name]} { dict set rows $name [list 0 1e30 0.0] }
        lassign [dict get $rows $name] count worst total
        if {$slack < 0} { incr count; set total [expr {$total + $slack}] }
        dict set rows $name [list $count [expr {min($worst, $slack)}] $total]
    }
    return $rows
}

set summary [open $report_dir/timing.rpt w]
puts $summary "Placed design, functional mode, placement parasitics, ideal clocks"
foreach {scene side title} {slow max "Setup at slow" fast min "Hold at fast"} {
    puts $summary "\n$title"
    puts $summary [format "%-12s %10s %10s %10s" clock WNS TNS failing]
    set worst 1e30
    set total 0.0
    dict for {name row} [slack_table $scene $side] {
        lassign $row count slack sum
        puts $summary [format "%-12s %10.3f %10.3f %10d" $name $slack $sum $count]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $sum}]
    }
    puts $summary [format "%-12s %10.3f %10.3f" all $worst $total]
}
close $summary

report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $report_dir/hold_fast.rpt
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -loops -generated_clocks > $report_dir/check_setup.rpt

# Picture of the placed chip: cells, macros and pads, with the wiring layers
# hidden so that the cells show.
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 512 {*}$hidden -display_option {{Misc/Module view} true} $report_dir/sitiawan_rip.png
