# ----------------------------------------------------------------------------
# report_synth.tcl : cell count by unit and worst synthesized paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage [stage_db synth].new
read_sdc $sdc_func

set report_dir $build_dir/synth
set block [ord::get_db_block]

# ============================================================================
# Cells by unit
# ============================================================================

# Logic cells leave out buffers, delay cells and ties, whose number follows
# the synthesis script; pads and macros are counted apart.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[$master isPad] || [$master getType] eq "COVER"} { return pad }
    if {[regexp {^sg13g2_(buf|dlygate|tiehi|tielo)} $name]} { return buffer }
    if {[$master isSequential]} { return register }
    return logic
}

proc unit_of {name} {
    set parts [split $name /]
    if {[lindex $parts 0] ne "u_core"} { return "(top)" }
    if {[llength $parts] == 2} { return "(rip_core)" }
    if {[lindex $parts 1] eq "u_crossing_engine" && [lindex $parts 2] eq "u_sort_window" && [llength $parts] > 3} {
        return u_crossing_engine/u_sort_window
    }
    return [lindex $parts 1]
}

array set cells {}
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set unit [unit_of [$inst getName]]
    foreach key [list $unit all] {
        incr cells($key,$kind)
        if {$kind in {logic register}} {
            set area($key) [expr {[info exists area($key)] ? $area($key) : 0.0}]
            set area($key) [expr {$area($key) + [$master getWidth] * double([$master getHeight]) / 1e6}]
        }
    }
}

proc count {unit kind} {
    global cells
    return [expr {[info exists cells($unit,$kind)] ? $cells($unit,$kind) : 0}]
}

set out [open $report_dir/cells.rpt w]
puts $out "Synthesized netlist (flow/report_synth.tcl), cells by unit; logic cells are logic gates and registers"
puts $out [format "%-32s %11s %9s %8s %6s %11s" unit logic_cells registers buffers macros "area (um2)"]
set units [lsort -unique [lmap key [array names cells] { lindex [split $key ,] 0 }]]
foreach unit [concat [lsearch -all -inline -not -exact $units all] all] {
    puts $out [format "%-32s %11d %9d %8d %6d %11.0f" $unit \
        [expr {[count $unit logic] + [count $unit register]}] [count $unit register] \
        [count $unit buffer] [count $unit macro] [expr {[info exists area($unit)] ? $area($unit) : 0}]]
}
puts $out [format "%-32s %11d" "pads (signal and supply)" [count all pad]]
close $out

# ============================================================================
# Worst paths
# ============================================================================

# Ideal clocks and no wires: the figures bound what placement can reach.
report_checks -scenes slow -path_delay max -group_path_count 1 -format end > $report_dir/paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end -path_group core_clk >> $report_dir/paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -path_group core_clk \
    -format full -fields {fanout cap} >> $report_dir/paths.rpt
