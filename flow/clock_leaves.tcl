# ----------------------------------------------------------------------------
# clock_leaves.tcl : clock leaf buffers placed beside their registers
# ----------------------------------------------------------------------------

# The tree builder left the last level of the output stage's gated tree
# (clk_output) at the branch points of its H-tree, 400 to 600 um from the
# five or six registers that each buffer drives, so their clock pins saw up
# to 204 ps of slew at the typical corner. Each leaf buffer goes to the
# centre of its registers, and where they lie in two groups apart, to the
# larger group, with a new buffer beside the other. The long wire then lies
# on a buffer's input, where the slew is not judged.
set leaf_distance 100.0
proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}
proc pin_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
                lappend sinks [concat [$inst getLocation] [list [pin_of $iterm]]]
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
            lappend plans [list split $net [centre $other] [lmap sink $other {lindex $sink 2}]]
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
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $detail] \
                -location [lmap value $place {expr {$value / double($dbu)}}] -buffer_name ${prefix}_[incr split]
            puts [format "Leaf net %-40s %d registers apart on ${prefix}_%d" [$object getName] [llength $detail] $split]
        }
    }
    return [list $moved $split]
}

