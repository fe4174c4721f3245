# ----------------------------------------------------------------------------
# check_views.tcl : hand-off views read back and timed against layout
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_views.tcl checks the views in VIEWS_DIR
# (build/flow/views) against CHECK_DB (the final database) and writes its
# sessions' logs to CHECK_OUT (build/flow/views_check).

source [file join [file dirname [info script]] .. flow settings.tcl]

dict set corners typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
set view_corners {slow typ fast}

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set database  [expr {[info exists ::env(CHECK_DB)]  ? $::env(CHECK_DB)  : [stage_db final]}]
set out_dir   [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build_dir/views_check"}]
set jobs      [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 4}]

set views [list sitiawan_rip.lef sitiawan_rip.v sitiawan_rip_physical.v sitiawan_rip_func.sdc sitiawan_rip_shift.sdc]
foreach corner $view_corners { lappend views sitiawan_rip_$corner.spef sitiawan_rip_$corner.lib }

# ============================================================================
# Limit
# ============================================================================

# The head lanes keep under 0.1 ns of setup at slow by the plan (timing
# budgets of the specification), so a model that is off by half of that can
# turn a pass into a miss at the board.
set slack_limit 0.05

# ============================================================================
# Port timing, shared by the flat and the model sessions
# ============================================================================

# Worst slack of every port by kind of path. Classes: in_reg (input to a
# register or macro), reg_out (register to output) and through (input to
# output). Type clocked is a check against a clock edge, bound a
# set_max_delay that ignores clock latency.
proc port_timing {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        foreach min_max {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $min_max -sort_by_slack \
                    -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
            } else {
                set ends [find_timing_paths -to $port -path_delay $min_max -sort_by_slack \
                    -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint]
            }
            foreach end $ends {
                set start_port [[get_property $end startpoint] is_top_level_port]
                set end_port   [[$end pin] is_top_level_port]
                if {$start_port && $end_port} {
                    set class through
                } elseif {$direction eq "input"} {
                    set class in_reg
                } else {
                    set class reg_out
                }
                set type [expr {[$end is_path_delay] ? "bound" : "clocked"}]
                set key [list $name $class $type $min_max]
                set slack [get_property $end slack]
                if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                    dict set slacks $key $slack
                }
            }
        }
    }
    return $slacks
}

proc write_result {file result} {
    set channel [open $file w]
    puts $channel $result
    close $channel
}

# Step and corner of a session that the driver started
if {[info exists ::env(CHECK_STEP)]} {
    set step   $::env(CHECK_STEP)
    set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
    set result_file $out_dir/$step[expr {$corner ne "" ? "_$corner" : ""}].result
    file delete $result_file
}

# ============================================================================
# Session: abstract (LEF)
# ============================================================================

if {[info exists step] && $step eq "abstract"} {
    read_lef $kit_root/lef/sg13g2_tech.lef
    read_lef $views_dir/sitiawan_rip.lef
    set master [[ord::get_db] findMaster sitiawan_rip]
    if {$master eq "NULL"} {
        puts "FAIL no macro sitiawan_rip in $views_dir/sitiawan_rip.lef"
        exit 1
    }
    set pins {}
    foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        dict set pins [$term getName] [list [$term getSigType] [lsort -unique $layers] [llength $layers]]
    }
    write_result $result_file [list type [$master getType] \
        size [list [$master getWidth] [$master getHeight]] pins $pins]
    exit 0
}

# ============================================================================
# Session: netlists and mode constraints
# ============================================================================

if {[info exists step] && $step in {netlist physical}} {
    read_lef $kit_root/lef/sg13g2_tech.lef
    read_lef $kit_root/lef/sg13g2_stdcell.lef
    read_lef $kit_root/lef/sg13g2_io.lef
    read_lef $kit_root/lef/bondpad_70x70.lef
    foreach master $sram_masters { read_lef $sram_root/lef/$master.lef }
    set file [expr {$step eq "netlist" ? "sitiawan_rip.v" : "sitiawan_rip_physical.v"}]
    read_verilog $views_dir/$file
    link_design sitiawan_rip
    set block [ord::get_db_block]
    set ports {}
    foreach term [$block getBTerms] { dict set ports [$term getName] [$term getSigType] }
    set result [list instances [llength [$block getInsts]] ports $ports]

    # Each netlist takes one mode's constraints, which must give every clock.
    set mode [expr {$step eq "netlist" ? "func" : "shift"}]
    foreach file [corner_libs typ] { read_liberty $file }
    if {[catch {read_sdc $views_dir/sitiawan_rip_$mode.sdc} message]} {
        puts "FAIL $mode constraints: $message"
        exit 1
    }
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_full_name $clock] }
    dict set result mode $mode
    dict set result clocks [lsort $clocks]
    write_result $result_file $result
    exit 0
}

# ============================================================================
# Session: flat timing of the database at one corner
# ============================================================================

if {[info exists step] && $step eq "flat"} {
    foreach file [corner_libs $corner] { read_liberty $file }
    read_db $database
    read_spef $views_dir/sitiawan_rip_$corner.spef
    read_sdc $views_dir/sitiawan_rip_func.sdc

    report_parasitic_annotation > $out_dir/parasitics_$corner.rpt
    set channel [open $out_dir/parasitics_$corner.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        puts "FAIL parasitic annotation report not understood"
        exit 1
    }

    # Fillers, spacers, corners and bond pads, which the logical netlist leaves out
    set block [ord::get_db_block]
    set logical 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {COVER PAD_SPACER CORE_SPACER}} { incr logical }
    }
    set ports {}
    foreach term [$block getBTerms] { dict set ports [$term getName] [$term getSigType] }
    set die [$block getDieArea]

    set derated [port_timing]
    unset_timing_derate
    set result [list instances [llength [$block getInsts]] logical $logical ports $ports \
        die [list [$die dx] [$die dy]] unannotated $unannotated \
        derated $derated plain [port_timing]]
    write_result $result_file $result
    exit 0
}

# ============================================================================
# Session: Liberty model at one corner (OpenSTA)
# ============================================================================

# The model stands in a wrapper with the same ports, so the mode constraints
# apply unchanged. The board's driving cells come from the corner's cells.
if {[info exists step] && $step eq "model"} {
    read_liberty [lindex [corner_libs $corner] 0]
    read_liberty $views_dir/sitiawan_rip_$corner.lib
    set cell [get_lib_cells */sitiawan_rip]
    if {[llength $cell] != 1} {
        puts "FAIL no cell sitiawan_rip in $views_dir/sitiawan_rip_$corner.lib"
        exit 1
    }

    set declarations {}
    set connections {}
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [get_name $port]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [get_name [$members next]]
                regexp {\[(\d+)\]$} $member -> bit
                lappend bits $bit
                dict set ports $member SIGNAL
            }
            $members finish
            set range "\[[lindex $bits 0]:[lindex $bits end]\] "
        } else {
            dict set ports $name SIGNAL
        }
        lappend declarations "    [get_property $port direction] $range$name"
        lappend connections "        .$name\($name\)"
    }
    $iterator finish

    set wrapper $out_dir/model_$corner.v
    set channel [open $wrapper w]
    puts $channel "module sitiawan_rip_board (\n[join $declarations ",\n"]\n);"
    puts $channel "    sitiawan_rip u_model (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design sitiawan_rip_board
    read_sdc $views_dir/sitiawan_rip_func.sdc

    # The model was written without derates, so it is timed without them.
    unset_timing_derate
    write_result $result_file [list ports $ports plain [port_timing]]
    exit 0
}

if {[info exists step]} {
    puts "FAIL unknown step $step"
    exit 1
}

# ============================================================================
# Driver: every view present, then one session a view and corner
# ============================================================================

file mkdir $out_dir
set failures {}
proc fail {message} { lappend ::failures $message }

foreach view $views {
    if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
        fail "view $view missing or empty in $views_dir"
    }
}
if {![file exists $database]} {
    puts "FAIL database $database not found"
    exit 1
}

set sessions {abstract {} netlist {} physical {}}
foreach corner $view_corners {
    if {[file exists $views_dir/sitiawan_rip_$corner.spef]} { lappend sessions flat $corner }
    if {[file exists $views_dir/sitiawan_rip_$corner.lib]}  { lappend sessions model $corner }
}

# Each session runs alone, one thread each, a few at once.
set running {}
set results {}
proc finish_session {entry} {
    lassign $entry channel step corner log
    set status [catch {close $channel} message]
    set name $step[expr {$corner ne "" ? "_$corner" : ""}]
    set file $::out_dir/$name.result
    if {$status || ![file exists $file]} {
        fail "$name session failed (see $log)"
        return
    }
    set channel [open $file]
    dict set ::results $name [read $channel]
    close $channel
}
foreach {step corner} $sessions {
    if {[llength $running] >= $jobs} {
        finish_session [lindex $running 0]
        set running [lrange $running 1 end]
    }
    set name $step[expr {$corner ne "" ? "_$corner" : ""}]
    set log $out_dir/$name.log
    set tool [expr {$step eq "model" ? "sta -no_init -exit" : "openroad -no_init -threads 1 -exit"}]
    set channel [open "|env CHECK_STEP=$step CHECK_CORNER=$corner VIEWS_DIR=$views_dir CHECK_DB=$database \
        CHECK_OUT=$out_dir $tool [info script] >& $log" w]
    lappend running [list $channel $step $corner $log]
}
foreach entry $running { finish_session $entry }

# ============================================================================
# Abstract, netlists and constraints against the database
# ============================================================================

set reference ""
foreach corner $view_corners {
    if {[dict exists $results flat_$corner]} { set reference [dict get $results flat_$corner]; break }
}
if {$reference ne ""} {
    set db_ports [dict get $reference ports]
    set signals [lsort [dict keys [dict filter $db_ports value SIGNAL]]]

    if {[dict exists $results abstract]} {
        set abstract [dict get $results abstract]
        if {[dict get $abstract type] ne "BLOCK"} { fail "LEF macro is of class [dict get $abstract type], not BLOCK" }
        if {[dict get $abstract size] ne [dict get $reference die]} {
            fail "LEF size [dict get $abstract size] differs from the die [dict get $reference die]"
        }
        if {[lsort [dict keys [dict get $abstract pins]]] ne [lsort [dict keys $db_ports]]} {
            fail "LEF pins differ from the database ports"
        }
        dict for {pin entry} [dict get $abstract pins] {
            lassign $entry type layers shapes
            if {[dict exists $db_ports $pin] && [dict get $db_ports $pin] ne $type} {
                fail "LEF pin $pin is $type, the database port [dict get $db_ports $pin]"
            }
            if {$type eq "SIGNAL" && ($layers ne "TopMetal2" || $shapes != 1)} {
                fail "LEF pin $pin has $shapes shapes on $layers, not one bond pad on TopMetal2"
            }
        }
        puts [format "LEF       %d pins, %s by %s dbu" [dict size [dict get $abstract pins]] {*}[dict get $abstract size]]
    }

    foreach {step count_key} {netlist logical physical instances} {
        if {![dict exists $results $step]} continue
        set netlist [dict get $results $step]
        if {[dict get $netlist instances] != [dict get $reference $count_key]} {
            fail "$step netlist has [dict get $netlist instances] instances, the database [dict get $reference $count_key]"
        }
        # The physical netlist carries the supplies as plain ports.
        set netlist_ports [lsort [dict keys [dict get $netlist ports]]]
        set expected [expr {$step eq "netlist" ? $signals : [lsort [dict keys $db_ports]]}]
        if {$netlist_ports ne $expected} { fail "$step netlist ports differ from the database ports" }
        puts [format "Netlist   %-8s %d instances, %d ports" $step [dict get $netlist instances] [llength $netlist_ports]]
    }
    foreach step {netlist physical} {
        if {![dict exists $results $step]} continue
        set mode   [dict get $results $step mode]
        set clocks [dict get $results $step clocks]
        if {$clocks ne {core_clk head_clk host_clk spi_sck}} { fail "$mode constraints give clocks {$clocks}" }
        puts [format "SDC       %-8s clocks %s" $mode $clocks]
    }
    foreach corner $view_corners {
        if {![dict exists $results model_$corner]} continue
        set model_ports [lsort [dict keys [dict get $results model_$corner ports]]]
        if {$model_ports ne $signals} { fail "$corner Liberty model ports differ from the database ports" }
    }
}

# ============================================================================
# Liberty models against flat timing
# ============================================================================

set check_names {
    {in_reg  clocked max} "input setup"
    {in_reg  clocked min} "input hold"
    {reg_out clocked max} "output setup"
    {reg_out clocked min} "output hold"
    {through clocked max} "through max"
    {through clocked min} "through min"
    {in_reg  bound   max} "input bound"
    {reg_out bound   max} "output bound"
    {through bound   max} "through bound"
}
set checks {}
foreach {key label} $check_names { dict set checks [list {*}$key] $label }

proc compare_rows {order first second} {
    set by_group [string compare [lindex $first 0] [lindex $second 0]]
    if {$by_group != 0} { return $by_group }
    return [expr {[lsearch $order [lrange $first 1 end]] - [lsearch $order [lrange $second 1 end]]}]
}

foreach corner $view_corners {
    if {![dict exists $results flat_$corner] || ![dict exists $results model_$corner]} {
        fail "$corner: no comparison, a session is missing"
        continue
    }
    set flat    [dict get $results flat_$corner plain]
    set derated [dict get $results flat_$corner derated]
    set model   [dict get $results model_$corner plain]

    # Rows by port group (a bus, or one port) and check
    set rows {}
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
        lassign $key port class type min_max
        set group [regsub {\[\d+\]$} $port {}]
        set row_key [list $group $class $type $min_max]
        set flat_slack  [expr {[dict exists $flat $key]  ? [dict get $flat $key]  : ""}]
        set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
        set row [expr {[dict exists $rows $row_key] ? [dict get $rows $row_key] : {ports 0 flat "" model "" difference 0 ocv 0 missing 0}}]
        dict incr row ports
        if {$flat_slack eq "" || $model_slack eq ""} {
            dict incr row missing
        } else {
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs([dict get $row difference])} { dict set row difference $difference }
        }
        foreach {side value} [list flat $flat_slack model $model_slack] {
            if {$value ne "" && ([dict get $row $side] eq "" || $value < [dict get $row $side])} { dict set row $side $value }
        }
        if {$flat_slack ne "" && [dict exists $derated $key]} {
            set ocv [expr {$flat_slack - [dict get $derated $key]}]
            if {$ocv > [dict get $row ocv]} { dict set row ocv $ocv }
        }
        dict set rows $row_key $row
    }

    puts ""
    puts "Liberty model at $corner against flat timing with the $corner SPEF (slack in ns, derates off in both)"
    puts ""
    puts [format "%-16s %-14s %5s %9s %9s %10s %6s  %s" Group Check Ports Flat Model Difference OCV Verdict]
    puts [format "%-16s %-14s %5s %9s %9s %10s %6s  %s" ---------------- -------------- ----- --------- --------- ---------- ------ -------]
    set order [dict keys $checks]
    set row_keys [lsort -command [list compare_rows $order] [dict keys $rows]]
    foreach row_key $row_keys {
        lassign $row_key group class type min_max
        set row [dict get $rows $row_key]
        set label [dict get $checks [list $class $type $min_max]]
        set difference [dict get $row difference]

        # A bound that ignores clock latency reads the model's setup arc, which
        # is referred to the clock pin, so the two differ by the register's
        # clock latency by construction.
        if {$type eq "bound"} {
            set verdict "not judged"
        } elseif {[dict get $row missing]} {
            set verdict FAIL
            fail "$corner $group $label: [dict get $row missing] of [dict get $row ports] ports timed on one side only"
        } elseif {abs($difference) > $slack_limit} {
            set verdict FAIL
            fail [format "%s %s %s: model differs from flat timing by %+.3f ns (limit %.2f)" $corner $group $label $difference $slack_limit]
        } else {
            set verdict PASS
        }
        set show [list]
        foreach side {flat model} {
            set value [dict get $row $side]
            if {$value eq ""} { lappend show none } else { lappend show [format %.3f $value] }
        }
        puts [format "%-16s %-14s %5d %9s %9s %+10.3f %6.3f  %s" $group $label [dict get $row ports] {*}$show \
            $difference [dict get $row ocv] $verdict]
    }
    puts [format "Drivers without parasitics from the %s SPEF: %d" $corner [dict get $results flat_$corner unannotated]]
}

puts ""
foreach message $failures { puts "FAIL $message" }
puts [expr {[llength $failures] ? "FAIL views: [llength $failures] faults" : "PASS views"}]
exit [expr {[llength $failures] ? 1 : 0}]
