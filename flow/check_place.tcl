# ----------------------------------------------------------------------------
# check_place.tcl : constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage [stage_db place]

set mode     $::env(CHECK_MODE)
set block    [ord::get_db_block]
set failures 0

proc verdict {ok what {detail ""}} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $what $detail]
}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Every object query of the SDC is wrapped so that an empty answer is kept.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [uplevel 1 [list ::checked_@ {*}$args]]
        if {![llength $found]} { lappend ::unmatched "@ $args" }
        return $found
    }]
}
read_sdc [set sdc_$mode]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
verdict [expr {![llength $unmatched]}] "sdc $mode: names match" [join $unmatched "; "]

source $project_root/flow/wire_rc.tcl
estimate_parasitics -placement

# ============================================================================
# Unconstrained endpoints and ports
# ============================================================================

set clock_sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_sources [get_full_name $pin] }
}

# True where a set_max_delay bounds the pin (an asynchronous input or output).
proc bounded {pin direction} {
    set paths [find_timing_paths $direction $pin -path_delay max -group_path_count 1]
    foreach path $paths { if {[$path is_path_delay]} { return 1 } }
    return 0
}

# True of a scan input or enable that nothing drives until the chains are
# stitched (read from the database, which is quicker for thousands of pins).
proc unstitched {name} {
    if {![regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} { return 0 }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return 0 } }
    return [expr {![llength [$net getBTerms]]}]
}

set loose {}
set stitch_pending 0
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} no_clock {0 0 0 1 0 0 0}
                      endpoints {0 0 0 0 1 0 0} loops {0 0 0 0 0 1 0} generated_clocks {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$name in $clock_sources} continue
            if {$kind eq "endpoints" && [unstitched $name]} { incr stitch_pending; continue }
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            if {$kind eq "input_delay" && [bounded $pin -from]} continue
            if {$kind in {output_delay endpoints} && [llength $pin] && [bounded $pin -to]} continue
            lappend loose "$kind:$name"
        }
    }
}
verdict [expr {![llength $loose]}] "constrained $mode" "[llength $loose] unconstrained [lrange $loose 0 9]"
if {$stitch_pending} {
    puts "NOTE [format %-28s "scan pins $mode"] $stitch_pending scan inputs and enables not stitched yet"
}

# ============================================================================
# Macros
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { lappend bad "$name [$inst getOrient]" }
    if {$x % $grid || $y % $grid} { lappend bad "$name off grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
verdict [expr {[llength $macros] == 8 && ![llength $bad]}] "macros legal" "[llength $macros] macros $bad"

set placement_ok [expr {![catch {check_placement} message]}]
verdict $placement_ok "cells legal" [expr {$placement_ok ? "" : $message}]

# ============================================================================
# Supplies
# ============================================================================

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict [expr {![llength $floating]}] "supply pins connected" "[llength $floating] [lrange $floating 0 9]"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict $ok "grid $net" [expr {$ok ? "" : $message}]
}

if {$failures} { utl::error FLW 301 "$failures check(s) failed in mode $mode" }
