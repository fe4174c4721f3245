# ----------------------------------------------------------------------------
# pad_list.tcl : pad list from a final database
# ----------------------------------------------------------------------------

# openroad -exit scripts/pad_list.tcl, with PAD_DB (the final database),
# PAD_RUN (the run that built it) and PAD_LIST (the table to write). The
# order on each edge is checked against the Pads section of the
# specification; on a mismatch nothing is written and the exit is 1.

set project_root [file normalize [file join [file dirname [info script]] ..]]
set kit_root     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database     [expr {[info exists ::env(PAD_DB)] ? $::env(PAD_DB) : "$project_root/build/flow/final/sitiawan_rip.odb"}]
set output       [expr {[info exists ::env(PAD_LIST)] ? $::env(PAD_LIST) : "$project_root/doc/pad_list.rst"}]
set specification $project_root/doc/specification.rst

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(PAD_RUN)] || $::env(PAD_RUN) eq ""} { fail "PAD_RUN does not name the run" }
if {![file exists $database]} { fail "database $database not found" }
if {![file exists $specification]} { fail "specification $specification not found" }

# ============================================================================
# Board order from the specification
# ============================================================================

set channel [open $specification]
set lines [split [read $channel] \n]
close $channel

# Section body: from the "Pads" heading to the next heading of its level
set start -1
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[regexp {^[0-9.]*\s*Pads\s*$} [lindex $lines $index]] && [regexp {^=+\s*$} [lindex $lines $index+1]]} {
        set start [expr {$index + 2}]
        break
    }
}
if {$start < 0} { fail "no section Pads in [file tail $specification]" }
set section {}
for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$index + 1 < [llength $lines] && [regexp {^=+\s*$} [lindex $lines $index+1]] && [string trim $line] ne ""
            && ![regexp {^=} $line]} break
    lappend section $line
}

# First simple table of the section whose header is Edge, Pads, Order
set border_lines [lsearch -all -regexp $section {^=+( +=+)+\s*$}]
if {[llength $border_lines] < 3} { fail "no table in section Pads" }
lassign $border_lines top middle bottom
set header [lindex $section $top+1]
if {![regexp {^Edge\s+Pads\s+Order\s*$} $header]} { fail "section Pads: table header not understood: $header" }
set spans {}
set border [lindex $section $top]
foreach match [regexp -all -inline -indices {=+} $border] { lappend spans $match }
if {[llength $spans] != 3} { fail "section Pads: the table has [llength $spans] columns, not 3" }

set rows {}
foreach line [lrange $section $middle+1 $bottom-1] {
    if {[string trim $line] eq ""} continue
    set cells {}
    foreach span $spans {
        lassign $span from to
        set to [expr {$span eq [lindex $spans end] ? [string length $line] : $to}]
        lappend cells [string trim [string range $line $from $to]]
    }
    lassign $cells edge count order
    if {$edge eq "" && $count eq ""} {
        if {![llength $rows]} { fail "section Pads: continuation line before the first row" }
        lset rows end 2 "[lindex $rows end 2] $order"
    } else {
        lappend rows [list $edge $count $order]
    }
}

# Buses are listed from their high bit
set board {}
foreach row $rows {
    lassign $row edge count order
    set edge [string tolower $edge]
    set names {}
    foreach item [split $order ,] {
        set item [string trim $item]
        if {$item eq ""} continue
        if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $item -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend names $bus\[$bit\] }
        } elseif {[regexp {^\w+(\[[0-9]+\])?$} $item]} {
            lappend names $item
        } else {
            fail "section Pads: order entry not understood on the $edge edge: $item"
        }
    }
    if {![string is integer -strict $count] || [llength $names] != $count} {
        fail "section Pads: the $edge edge lists [llength $names] pads against a count of $count"
    }
    dict set board $edge $names
}
foreach edge {west north east south} {
    if {![dict exists $board $edge]} { fail "section Pads: no row for the $edge edge" }
}

# ============================================================================
# Pads in the database
# ============================================================================

read_liberty $kit_root/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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
set pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[dict exists $supply_names $master]} {
        set name [dict get $supply_names $master]
        set term NULL
    } else {
        set net  [[$inst findITerm pad] getNet]
        set term [expr {$net ne "NULL" && [llength [$net getBTerms]] ? [lindex [$net getBTerms] 0] : "NULL"}]
        set name [expr {$term eq "NULL" ? "?" : [$term getName]}]
    }
    dict lappend pads [edge_of $inst] [list $inst $name $term $x $y]
}
foreach edge {west north east south} {
    set index [expr {$edge in {west east} ? 4 : 3}]
    dict set pads $edge [lsort -real -index $index [expr {[dict exists $pads $edge] ? [dict get $pads $edge] : {}}]]
}
set total [llength [concat {*}[dict values $pads]]]

# ============================================================================
# Scan roles
# ============================================================================

# Hold repair puts buffers and delay cells on the scan connections, so a
# connection is followed through them.
proc reach {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1|dlyb.*)$} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
        }
    }
    return $nets
}

proc loads {net pin} {
    set found {}
    foreach reached [reach $net] {
        foreach iterm [$reached getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq $pin} { lappend found $iterm }
        }
    }
    return $found
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# A clock mux is a kit mux whose output reaches a register clock pin.
proc is_clock_mux {inst} {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [loads [[$inst findITerm X] getNet] CLK] {
        if {[[[$iterm getInst] getMaster] isSequential]} { return 1 }
    }
    return 0
}

set roles {}
set chains {}
foreach edge [dict keys $pads] {
    foreach pad [dict get $pads $edge] {
        lassign $pad inst name term
        if {$term eq "NULL" || [$term getIoType] ne "INPUT"} continue
        set net [[$inst findITerm p2c] getNet]
        if {$net eq "NULL"} continue
        set found {}
        if {[llength [lmap iterm [loads $net SCE] { expr {[is_scan_flop [$iterm getInst]] ? 1 : [continue]} }]]} {
            lappend found "scan enable"
        }
        if {[llength [lmap iterm [loads $net S] { expr {[is_clock_mux [$iterm getInst]] ? 1 : [continue]} }]]} {
            lappend found "test mode"
        }
        if {[llength [lmap iterm [loads $net A1] { expr {[is_clock_mux [$iterm getInst]] ? 1 : [continue]} }]]} {
            lappend found "scan clock"
        }
        set first [lmap iterm [loads $net SCD] { $iterm getInst }]
        if {[llength $first] == 1} {
            # Chain: each flop's output reaches the next one's scan input.
            set flop [lindex $first 0]
            set length 0
            set last NULL
            while {$flop ne "NULL" && $length < 100000} {
                incr length
                set last $flop
                set out  [[$flop findITerm Q] getNet]
                set next [expr {$out eq "NULL" ? {} : [lmap iterm [loads $out SCD] { $iterm getInst }]}]
                set flop [expr {[llength $next] == 1 ? [lindex $next 0] : "NULL"}]
            }
            dict set chains $name [list $length [[$last findITerm Q] getNet]]
        } elseif {[llength $first] > 1} {
            lappend found "scan input of [llength $first] flops"
        }
        if {[llength $found]} { dict set roles $name [join $found ", "] }
    }
}

# Scan outputs: the scan-out mux's scan input is reached from the chain's
# last flop, and its output reaches the pad.
dict for {scan_in chain} $chains {
    lassign $chain length last_net
    set scan_out ""
    foreach iterm [loads $last_net A1] {
        set mux [$iterm getInst]
        if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} continue
        foreach pad_input [loads [[$mux findITerm X] getNet] c2p] {
            set net [[[$pad_input getInst] findITerm pad] getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} { set scan_out [[lindex [$net getBTerms] 0] getName] }
        }
    }
    if {$scan_out eq ""} { fail "the chain from $scan_in ($length flops) reaches no output pad" }
    dict set roles $scan_in "scan in, chain to $scan_out ($length flops)"
    dict set roles $scan_out "scan out, chain from $scan_in"
}

# ============================================================================
# Order against the board
# ============================================================================

set mismatches 0
foreach edge {west north east south} {
    set found  [lmap pad [dict get $pads $edge] { lindex $pad 1 }]
    set wanted [dict get $board $edge]
    if {$found eq $wanted} {
        puts [format "PASS pads %-6s %2d pads in the board order" $edge [llength $found]]
        continue
    }
    incr mismatches
    set positions {}
    for {set index 0} {$index < max([llength $found], [llength $wanted])} {incr index} {
        if {[lindex $found $index] ne [lindex $wanted $index]} {
            lappend positions "[expr {$index + 1}]: [lindex $found $index] for [lindex $wanted $index]"
        }
    }
    puts [format "FAIL pads %-6s %2d pads, %2d in the specification; %s" $edge [llength $found] [llength $wanted] \
        [join $positions "; "]]
}
set wanted_total [llength [concat {*}[dict values $board]]]
if {$total != $wanted_total} {
    puts "FAIL pads: $total in the database, $wanted_total in the specification"
    incr mismatches
}
if {$mismatches} {
    puts "FAIL pad list: the order differs from the specification, [file tail $output] not written"
    exit 1
}

# ============================================================================
# Table
# ============================================================================

set columns "%-6s  %-5s  %-8s  %-8s  %-19s  %-16s  %-9s  %-8s  %s"
set widths {6 5 8 8 19 16 9 8 46}
set rule [format $columns {*}[lmap width $widths { string repeat = $width }]]

set table [open $output w]
puts $table ".. Generated by scripts/pad_list.tcl from the final database of run $::env(PAD_RUN); do not edit."
puts $table ""
puts $table "======================="
puts $table "Sitiawan-RIP pad list"
puts $table "======================="
puts $table ""
puts $table "The $total pads of the ring are listed below as they stand in the final"
puts $table "database of run $::env(PAD_RUN), edge by edge, west and east from south to north,"
puts $table "north and south from west to east. Centres are in um from the lower left"
puts $table "corner of the die. Drive is the output pad's strength, and load is the largest"
puts $table "input capacitance of the pad pin in the kit's typical Liberty. The scan roles"
puts $table "apply in test mode and are traced through the scan chains of the database."
puts $table ""
puts $table $rule
puts $table [format $columns Edge Order "x (um)" "y (um)" "Pad cell" "Signal" Direction "Drive or" "Scan role"]
puts $table [format $columns "" "" "" "" "" "" "" load ""]
puts $table $rule
foreach edge {west north east south} {
    set position 0
    foreach pad [dict get $pads $edge] {
        lassign $pad inst name term x y
        incr position
        set master [[$inst getMaster] getName]
        if {$term eq "NULL"} {
            set direction supply
            set strength  "-"
        } elseif {[$term getIoType] eq "OUTPUT"} {
            set direction output
            set strength  [expr {[regexp {Out([0-9]+)mA} $master -> current] ? "$current mA" : "?"}]
        } else {
            set direction input
            set pin [get_lib_pins -quiet */$master/pad]
            set strength [expr {[llength $pin] ? [format "%.3f pF" [get_property $pin capacitance]] : "?"}]
        }
        set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "-"}]
        puts $table [format $columns [string totitle $edge] $position [format %.1f $x] [format %.1f $y] \
            $master $name $direction $strength $role]
    }
}
puts $table $rule
close $table
puts "PASS pad list: $total pads in the board order, [file tail $output] written"
