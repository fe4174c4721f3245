# ----------------------------------------------------------------------------
# power_windows.tcl : load and idle window power at one corner
# ----------------------------------------------------------------------------

# Run by scripts/power_windows.sh, one session for each corner.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {POWER_DB POWER_CORNER POWER_PARASITICS POWER_WINDOWS POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set database   $::env(POWER_DB)
set corner     $::env(POWER_CORNER)
set parasitics $::env(POWER_PARASITICS)
set windows    $::env(POWER_WINDOWS)
set out_dir    $::env(POWER_OUT)
file mkdir $out_dir

# ============================================================================
# Corner, functional mode
# ============================================================================

dict set corners typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
if {![dict exists $corners $corner]} {
    puts "FAIL corner $corner is not one of [dict keys $corners]"
    exit 1
}
foreach file [corner_libs $corner] {
    if {![file readable $file]} {
        puts "FAIL Liberty $file not found"
        exit 1
    }
    read_liberty $file
}
read_db $database

# The routed tree gives the clock pins their slews.
set ::clock_tree_built 1
read_sdc $sdc_func
source $kit_root/setRC.tcl

# ============================================================================
# Parasitics
# ============================================================================

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
switch $parasitics {
    extract {
        if {!$routed} {
            puts "FAIL $database has no routed wires to extract"
            exit 1
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_root/rcx_patterns.rules

        # The rules are nominal, so capacitance is scaled as for the hand-off
        # views. The extraction fills the database only, so timing and power
        # see it once it is read back as SPEF.
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        adjust_rc -cc_factor $scale -gndc_factor $scale
        set spef_file $out_dir/sitiawan_rip_$corner.spef
        write_spef $spef_file
        read_spef $spef_file
    }
    spef {
        set spef_file $::env(POWER_SPEF)
        if {![file readable $spef_file]} {
            puts "FAIL SPEF $spef_file not found"
            exit 1
        }
        read_spef $spef_file
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "FAIL parasitics $parasitics is not extract, spef or placement"
        exit 1
    }
}

report_parasitic_annotation > $out_dir/parasitics.rpt
set channel [open $out_dir/parasitics.rpt]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers]} {
    puts "FAIL parasitic annotation report not understood"
    exit 1
}

# ============================================================================
# Standard-cell pins that need activity
# ============================================================================

# Every connected signal pin of a cell that is neither a macro, a pad nor a
# physical-only cell. Tie cells are left out because the simulation may
# fold their constant away.
set needed {}
set switching {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad] || ![string match CORE* [$master getType]]} continue
    if {![dict exists $switching $name]} {
        set cell [get_lib_cells -quiet $name]
        set inputs [expr {$cell ne "" ? [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]] : 0}]
        dict set switching $name [expr {$inputs > 0}]
    }
    if {![dict get $switching $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set needed [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
}

# Spare cells, and the clock pins of the spare flops, which must toggle
# with their unit's gate
set spare_cells 0
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]{2}_[0-9]{2}_} [$inst getName]]} continue
    incr spare_cells
    if {[[$inst getMaster] isSequential]} { dict set spare_clocks "[$inst getName]/CLK" 1 }
}

# ============================================================================
# Instance groups
# ============================================================================

# Each instance is filed under its unit (the block below u_core), or under
# the clock branch that it buffers. The group follows report_power: a cell
# whose every output is a clock belongs to the tree.
proc clock_source {pin} {
    while 1 {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { return [get_full_name [get_nets -quiet -of_objects $pin]] }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || (![$cell is_buffer] && ![$cell is_inverter])} {
            return [string map {\\ {}} [get_full_name $inst]]
        }
        set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
}

set kinds {}
set instances {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    set master [get_property $inst ref_name]

    if {![dict exists $kinds $master]} {
        set db_master [[ord::get_db] findMaster $master]
        if {[$db_master isBlock] || [get_property $cell is_memory]} {
            dict set kinds $master Macro
        } elseif {[$db_master isPad]} {
            dict set kinds $master Pad
        } elseif {[llength [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
            dict set kinds $master Sequential
        } else {
            dict set kinds $master Combinational
        }
    }
    set group [dict get $kinds $master]

    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clock_outputs 0
    foreach pin $outputs { incr clock_outputs [sta::is_clock $pin] }
    if {$group in {Sequential Combinational} && [llength $outputs] > 0 && $clock_outputs == [llength $outputs]} {
        set group Clock
    }

    if {$group eq "Clock"} {
        set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
        set unit "tree [expr {$input eq "" ? "none" : [clock_source $input]}]"
    } elseif {[regexp {^spare_[0-9]{2}_[0-9]{2}_} $name]} {
        set unit spares
    } elseif {[regexp {^u_core/(u_[^/]+)/} $name -> block_name]} {
        set unit $block_name
    } elseif {[string match u_core/* $name]} {
        set unit u_core
    } else {
        set unit top
    }
    lappend instances [list $inst $master $group $unit]
}

# ============================================================================
# Windows
# ============================================================================

proc add_power {table_name key values} {
    upvar 1 $table_name table
    if {![dict exists $table $key]} { dict set table $key {0 0 0 0 0} }
    set sums [list [expr {[lindex [dict get $table $key] 0] + 1}]]
    foreach sum [lrange [dict get $table $key] 1 end] value $values {
        lappend sums [expr {$sum + $value}]
    }
    dict set table $key $sums
}

set results [open $out_dir/power.txt w]
foreach {window activity_file} $windows {
    if {![file readable $activity_file]} {
        puts "FAIL $window: activity file $activity_file not found"
        exit 1
    }

    # Activity rows: pin path, transitions per second, duty. Rows of nets
    # inside the simulation models (IQ, enable_latched, SRAM arrays) have no
    # pin in the database.
    set matched 0
    set internal 0
    set missing {}
    set annotated {}
    set toggling 0
    set channel [open $activity_file]
    while {[gets $channel line] >= 0} {
        lassign $line path density duty
        set pin [sta::find_pin $path]
        if {$pin ne "NULL"} {
            sta::set_power_pin_activity $pin $density $duty
            dict set annotated $path 1
            incr matched
            if {[dict exists $spare_clocks $path] && $density > 0} { incr toggling }
        } elseif {[sta::find_instance [file dirname $path]] ne "NULL"} {
            incr internal
        } else {
            lappend missing $path
        }
    }
    close $channel

    set unannotated {}
    foreach path [dict keys $needed] {
        if {![dict exists $annotated $path]} { lappend unannotated $path }
    }
    puts $results [list $window pins $matched internal $internal missing [llength $missing] \
        unannotated [llength $unannotated] needed [dict size $needed]]
    puts $results [list $window spares $spare_cells flops [dict size $spare_clocks] toggling $toggling]
    foreach path [lrange $missing 0 4] { puts "$window: no instance for $path" }
    foreach path [lrange $unannotated 0 4] { puts "$window: no activity for $path" }

    report_power -digits 6 > $out_dir/${window}_power.rpt
    report_power -format json -digits 6 > $out_dir/${window}_power.json

    set channel [open $out_dir/${window}_power.json]
    set json [read $channel]
    close $channel
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set pattern "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}"
        if {![regexp $pattern $json -> internal_power switching_power leakage_power total_power]} {
            puts "FAIL $window: group $group missing from the power report"
            exit 1
        }
        puts $results [list $window $group $internal_power $switching_power $leakage_power $total_power]
    }

    # Sums by unit and by cell, one tab-separated row of kind, name, group,
    # cells, internal, switching, leakage and total power (W)
    set by_unit {}
    set by_cell {}
    foreach entry $instances {
        lassign $entry inst master group unit
        set power [sta::instance_power $inst [sta::cmd_scene]]
        add_power by_unit [list $unit $group] $power
        add_power by_cell [list $master $group] $power
    }
    set channel [open $out_dir/${window}_breakdown.tsv w]
    foreach {kind table} [list unit $by_unit cell $by_cell] {
        dict for {key sums} $table {
            puts $channel [join [list $kind {*}$key {*}$sums] \t]
        }
    }
    close $channel

}
puts $results [list parasitics $parasitics routed $routed unannotated_drivers $unannotated_drivers]
close $results
exit 0
