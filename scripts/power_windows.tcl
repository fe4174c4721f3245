# ----------------------------------------------------------------------------
# power_windows.tcl : power of the load and idle activity windows
# ----------------------------------------------------------------------------

# Run by scripts/power_windows.sh. POWER_DB names the database, POWER_PARASITICS
# is extract or placement, POWER_WINDOWS lists window names and activity
# files, and POWER_OUT the folder for the results.

set project_root [file normalize [file join [file dirname [info script]] ..]]
set kit_root     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

foreach name {POWER_DB POWER_PARASITICS POWER_WINDOWS POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set database   $::env(POWER_DB)
set parasitics $::env(POWER_PARASITICS)
set windows    $::env(POWER_WINDOWS)
set out_dir    $::env(POWER_OUT)

# ============================================================================
# Typical corner, functional mode
# ============================================================================

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

read_liberty $kit_root/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_root/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters { read_liberty $sram_root/lib/${master}_typ_1p20V_25C.lib }
read_db $database
read_sdc $project_root/constraints/sitiawan_rip_func.sdc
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

        # The extraction fills the database only, so timing and power see
        # its wire capacitance once it is read back as SPEF.
        write_spef $out_dir/sitiawan_rip.spef
        read_spef $out_dir/sitiawan_rip.spef
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "FAIL parasitics $parasitics is neither extract nor placement"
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

# ============================================================================
# Windows
# ============================================================================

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
    set channel [open $activity_file]
    while {[gets $channel line] >= 0} {
        lassign $line path density duty
        set pin [sta::find_pin $path]
        if {$pin ne "NULL"} {
            sta::set_power_pin_activity $pin $density $duty
            dict set annotated $path 1
            incr matched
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
}
puts $results [list parasitics $parasitics routed $routed unannotated_drivers $unannotated_drivers]
close $results
exit 0
