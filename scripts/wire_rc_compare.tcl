# ----------------------------------------------------------------------------
# wire_rc_compare.tcl : placement and global-route wire RC against extraction
# ----------------------------------------------------------------------------

# Usage: RC_DB=routed.odb RC_SPEF=slow.spef openroad -exit scripts/wire_rc_compare.tcl
#
# On a routed database with its extracted SPEF at the slow corner, a set of
# long nets (SRAM outputs, expander nets, head lanes and the longest nets of
# the chip) is timed three ways: on the SPEF, on the placement estimate
# (set_wire_rc) and on the global-route estimate (set_layer_rc over the
# global routes). For each estimate the script prints the ratio of SPEF wire
# capacitance to estimated wire capacitance and of SPEF wire delay to
# estimated wire delay, summed over the nets, and the scale factors that make
# the estimates match. With RC_WIRE (signal R and C per um) and RC_LAYER_SCALE
# (C and R factors on the kit's layer values) set, it times the estimates
# with those values instead, to show the fit. Missing inputs stop the script
# with an error.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
set_thread_count $thread_count

foreach name {RC_DB RC_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        utl::error FLW 701 "wire_rc_compare: $name is unset or names no file"
    }
}
foreach file [corner_libs slow] { read_liberty $file }
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Nets
# ============================================================================

proc hpwl {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

set groups {sram {} expander {} head {} longest {}}
set lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set name [$net getName]
    set drivers [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} continue
    set length [hpwl $net]
    if {[$master isBlock] && [llength [dict get $groups sram]] < 400} {
        dict lappend groups sram $name
    } elseif {[string match u_core/u_expander/* [[$driver getInst] getName]] && $length > 200.0} {
        dict lappend groups expander $name
    } elseif {[string match sg13g2_IOPad* [$master getName]] == 0} {
        foreach it [$net getITerms] {
            if {[string match sg13g2_IOPadOut30mA [[[$it getInst] getMaster] getName]]} { dict lappend groups head $name; break }
        }
    }
    lappend lengths [list $name $length]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 59] {
    dict lappend groups longest [lindex $entry 0]
}
dict set groups expander [lrange [dict get $groups expander] 0 59]
set all_nets [lsort -unique [concat {*}[dict values $groups]]]
puts [format "Nets: %s" [join [lmap {g l} $groups { format "%s %d" $g [llength $l] }] ", "]]

# ============================================================================
# Measurement
# ============================================================================

proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -digits 5 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
        utl::error FLW 702 "wire_rc_compare: no wire capacitance for $name"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Wire capacitance (pF) and the largest driver-to-load rise delay (ns) of each net.
proc measure {} {
    report_worst_slack -max
    set result {}
    foreach name $::all_nets {
        set net [get_nets $name]
        set driver ""; set loads {}
        foreach pin [get_pins -of_objects $net] {
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} continue
            if {[$master isPad] && [[$iterm getMTerm] getName] ni {c2p p2c}} continue
            set direction [get_property $pin direction]
            if {$direction eq "output"} { set driver $pin } elseif {$direction eq "input"} { lappend loads $pin }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set start [get_property $driver arrival_max_rise]
        if {![string is double -strict $start] || abs($start) > 1e3} continue
        set delay 0.0
        foreach pin $loads {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
            set delay [expr {max($delay, $arrival - $start)}]
        }
        dict set result $name [list [wire_cap $name] $delay]
    }
    return $result
}

proc compare {label reference estimate} {
    set out {}
    foreach {group names} $::groups {
        set sc 0.0; set ec 0.0; set sd 0.0; set ed 0.0; set n 0
        foreach name $names {
            if {![dict exists $reference $name] || ![dict exists $estimate $name]} continue
            lassign [dict get $reference $name] c1 d1
            lassign [dict get $estimate $name] c2 d2
            set sc [expr {$sc + $c1}]; set ec [expr {$ec + $c2}]
            set sd [expr {$sd + $d1}]; set ed [expr {$ed + $d2}]
            incr n
        }
        if {$n == 0 || $ec <= 0 || $ed <= 0} { utl::error FLW 703 "wire_rc_compare: no $group nets measured" }
        puts [format "%-14s %-9s nets %4d  C spef/est %6.3f  delay spef/est %6.3f" $label $group $n \
            [expr {$sc / $ec}] [expr {$sd / $ed}]]
        dict set out $group [list [expr {$sc / $ec}] [expr {$sd / $ed}]]
    }
    return $out
}

read_spef $::env(RC_SPEF)
set spef [measure]

source $kit_root/setRC.tcl
if {[info exists ::env(RC_WIRE)]} {
    lassign $::env(RC_WIRE) r c
    set_wire_rc -signal -resistance $r -capacitance $c
}
if {[info exists ::env(RC_LAYER_SCALE)]} {
    lassign $::env(RC_LAYER_SCALE) cs rs
    set channel [open $kit_root/setRC.tcl]
    set text [read $channel]
    close $channel
    foreach {- layer r c} [regexp -all -inline -line {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $text] {
        set_layer_rc -layer $layer -resistance [expr {$r * $rs}] -capacitance [expr {$c * $cs}]
    }
}
estimate_parasitics -placement
set placement [compare placement $spef [measure]]

global_route -allow_congestion
estimate_parasitics -global_routing
set global [compare global-route $spef [measure]]

# A least-squares fit is not needed: the sums over every group are printed,
# and the factors below are the ratios over all nets together.
foreach {label table} [list placement $placement global-route $global] {
    set c 0.0; set d 0.0; set n 0
    dict for {group pair} $table { set c [expr {$c + [lindex $pair 0]}]; set d [expr {$d + [lindex $pair 1]}]; incr n }
    puts [format "%-14s mean over groups: C factor %.3f, delay factor %.3f" $label [expr {$c / $n}] [expr {$d / $n}]]
}
