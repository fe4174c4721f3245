# ----------------------------------------------------------------------------
# clock_leaves.tcl : clock leaf buffers placed beside their registers
# ----------------------------------------------------------------------------

# The tree builder left the last level of the output stage's gated tree
# (clk_output) at the branch points of its H-tree, 400 to 600 um from the
# five or six registers that each buffer drives, so their clock pins saw up
# to 204 ps of slew at the typical corner. Each leaf buffer goes to the
# centre of its registers, and where they lie in two groups apart, to the
# larger group, with a copy of the leaf buffer beside the other. The long
# wire then lies on a buffer's input, where the slew is not judged. The copy
# is driven from the leaf's own parent net: a buffer below the leaf put its
# registers one stage late, 0.13 to 0.19 ns behind their neighbours at slow,
# and made the leaf a branch net whose other registers took a stage too.
set leaf_distance 100.0

# The kit's Liberty allows a fanout of 8, on clock nets too. A buffer or
# branch added to a tree net after the tree builder takes one of its loads,
# so it goes only on a net with room (loads counted as the limit counts them).
set clock_fanout_limit 8
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
# Pin name for the timer. The database escapes the brackets of bus bits,
# which get_pins does not match in a list of several pins.
proc pin_of {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_pins {names} {
    set pins [get_pins $names]
    if {[llength $pins] != [llength $names]} {
        utl::error FLW 506 "Found [llength $pins] of [llength $names] clock pins: $names"
    }
    return $pins
}
proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Two groups by k-means from the two registers farthest apart
proc split_groups {points} {
    set seeds [lrange $points 0 1]
    set best -1
    foreach a $points {
        foreach b $points {
            if {[distance $a $b] > $best} {
                set best [distance $a $b]
                set seeds [list $a $b]
            }
        }
    }
    for {set pass 0} {$pass < 5} {incr pass} {
        set groups {{} {}}
        foreach point $points {
            set side [expr {[distance $point [lindex $seeds 0]] <= [distance $point [lindex $seeds 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $point]]
        }
        set seeds [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
    }
    return $groups
}

proc place_clock_leaves {prefix} {
    global block dbu leaf_distance
    set moved {}
    set split 0
    set plans {}
    foreach net [$block getNets] {
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend sinks [concat [$inst getLocation] [list [pin_of $iterm] $iterm]]
            } elseif {![string match clkload* [$inst getName]] && [$master getName] ne "sg13g2_antennanp"} {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || ![llength $sinks] || ![string match clkbuf_* [$driver getName]]} continue
        set middle [centre $sinks]
        set spread [tcl::mathfunc::max {*}[lmap sink $sinks {distance $sink $middle}]]
        set main $sinks
        set other {}
        if {$spread > $leaf_distance && [llength $sinks] > 1} {
            lassign [split_groups $sinks] main other
            if {[llength $other] > [llength $main]} { lassign [list $other $main] main other }
            set middle [centre $main]
        }
        if {[distance [$driver getLocation] $middle] > $leaf_distance} {
            lappend plans [list move $driver $middle [llength $main]]
        }
        if {[llength $other]} {
            lappend plans [list split $driver [centre $other] [lmap sink $other {lindex $sink 3}]]
        }
    }
    foreach plan $plans {
        lassign $plan action object place detail
        if {$action eq "move"} {
            puts [format "Leaf buffer %-40s %3d registers, moved %.1f um" [$object getName] $detail \
                [distance [$object getLocation] $place]]
            $object setLocation {*}$place
            lappend moved $object
        } else {
            set leaf_net [[$object findITerm X] getNet]
            set parent_net [[$object findITerm A] getNet]
            if {[net_loads $parent_net] >= $::clock_fanout_limit} {
                puts [format "Leaf net %-40s %d registers apart, left: %s drives %d loads" [$leaf_net getName] \
                    [llength $detail] [$parent_net getName] [net_loads $parent_net]]
                continue
            }
            set copy [odb::dbInst_create $block [$object getMaster] ${prefix}_[incr split]]
            set copy_net [odb::dbNet_create $block ${prefix}_net_$split]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$object findITerm A] getNet]
            [$copy findITerm X] connect $copy_net
            [$copy findITerm VDD] connect [$block findNet VDD]
            [$copy findITerm VSS] connect [$block findNet VSS]
            foreach sink $detail {
                $sink disconnect
                $sink connect $copy_net
            }
            $copy setLocation {*}$place
            $copy setPlacementStatus PLACED
            puts [format "Leaf net %-40s %d registers apart on ${prefix}_%d" [$leaf_net getName] [llength $detail] $split]
        }
    }
    return [list $moved $split]
}


# ============================================================================
# Registers on upper-level tree nets
# ============================================================================

# The tree builder hangs a few registers straight on nets that drive leaf
# buffers. Such a register sits one buffer earlier than its neighbours and
# on the long wire to the leaves: in run 007 write_record_q[46] saw 377 ps
# of slew at the typical corner, 650 um from its tree buffer. Each such
# register gets a leaf buffer of its own beside it, and registers far apart
# on one net get one each. Buffers that earlier steps inserted carry the
# hierarchy of their registers in their names.
proc hang_branch_registers {prefix} {
    global block dbu leaf_distance
    set plans {}
    foreach net [$block getNets] {
        set driver ""
        set registers {}
        set buffers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[regexp {(^|/)clk(buf|leaf|register)} [$inst getName]]} {
                incr buffers
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                      && ![string match *lgcp* [[$inst getMaster] getName]]} {
                lappend registers [concat [$inst getLocation] [list [pin_of $iterm]]]
            }
        }
        if {$driver eq "" || !$buffers || ![llength $registers] || ![string match clkbuf_* [$driver getName]]} continue
        set groups [list $registers]
        set middle [centre $registers]
        if {[llength $registers] > 1
            && [tcl::mathfunc::max {*}[lmap register $registers {distance $register $middle}]] > $leaf_distance} {
            set groups [split_groups $registers]
        }
        foreach group $groups {
            lappend plans [list $net [centre $group] [lmap register $group {lindex $register 2}]]
        }
    }
    set added 0
    foreach plan $plans {
        lassign $plan net place pins
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pins $pins] \
            -location [lmap value $place {expr {$value / double($dbu)}}] -buffer_name ${prefix}_[incr added]
        puts [format "Branch net %-40s %d registers on ${prefix}_%d" [$net getName] [llength $pins] $added]
    }
    return $added
}

# ============================================================================
# Latency balance between the trees
# ============================================================================

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Every net of a clock tree below a root net, through repeaters only.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}

# Mean late clock arrival at the registers of a tree
proc tree_mean {root} {
    set sum 0.0
    set count 0
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock]} continue
            set sum [expr {$sum + [get_property [get_pins [pin_of $iterm]] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Each tree earlier than the latest takes a chain of buffers at its root,
# one for every balance_step of difference. The root nets keep their loads,
# and the chain goes between them and their driver.
proc balance_trees {roots label prefix} {
    global block dbu balance_step balance_count
    set means {}
    foreach name $roots { dict set means $name [tree_mean [$block findNet $name]] }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set inserted 0
    dict for {name mean} $means {
        set stages [expr {int(floor(($latest - $mean) / $balance_step + 0.5))}]
        puts [format "%s %-28s mean %.3f, %d stages" $label $name $mean $stages]
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { set box [$iterm getBBox] }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${prefix}_[incr balance_count] -net_name ${prefix}_net_$balance_count
            incr inserted
        }
    }
    return $inserted
}

# Clock pins of every register and SRAM below a root, through repeaters and
# the delay cells of the SRAM branches.
proc tree_sinks {root} {
    set nets [list $root]
    set pins {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [get_pins [pin_of $iterm]]
            } elseif {[is_repeater $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $pins
}

# On extracted wires the trees are balanced on their extremes rather than
# their means, since the skew cap applies to every register and SRAM clock
# pin. The tree that holds the earliest pin takes a stage at its root while
# that narrows the spread, with its delay taken from the last stage timed.
proc spread_trees {roots prefix} {
    global block dbu balance_count
    set stage_delay 0.10
    set staged ""
    set stages 0
    for {set round 0} {$round < 12} {incr round} {
        set range {}
        foreach name $roots {
            set arrivals [lmap pin [tree_sinks [$block findNet $name]] {get_property $pin arrival_max_rise}]
            dict set range $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
        if {$staged ne ""} {
            set measured [expr {[lindex [dict get $range $staged] 0] - $staged_first}]
            if {$measured > 0.03} { set stage_delay $measured }
        }
        set early ""
        set low 1e9
        set high -1e9
        dict for {name extremes} $range {
            lassign $extremes first last
            if {$first < $low} { set low $first; set early $name }
            set high [expr {max($high, $last)}]
        }
        puts [format "Spread round %d: %.3f to %.3f, skew %.3f, earliest on %s, stage %.3f" \
            $round $low $high [expr {$high - $low}] $early $stage_delay]

        # The spread that one more stage on the earliest tree would give
        lassign [dict get $range $early] first last
        set next_low [expr {$first + $stage_delay}]
        dict for {name extremes} $range {
            if {$name ne $early} { set next_low [expr {min($next_low, [lindex $extremes 0])}] }
        }
        set next_high [expr {max($high, $last + $stage_delay)}]
        if {$next_high - $next_low > $high - $low - 0.01} break

        foreach iterm [[$block findNet $early] getITerms] {
            if {[$iterm isOutputSignal]} { set box [$iterm getBBox] }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net $early \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name ${prefix}_[incr balance_count] -net_name ${prefix}_net_$balance_count
        incr stages
        set staged $early
        set staged_first $first
    }
    return $stages
}
