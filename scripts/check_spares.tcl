# ----------------------------------------------------------------------------
# check_spares.tcl : spare modules against their plan and ties
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/check_spares.tcl, with SPARES_STAGE
# spares (default) or final, and SPARES_DB and SPARES_TABLE naming other
# files than the flow's own.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set stage    [expr {[info exists ::env(SPARES_STAGE)] ? $::env(SPARES_STAGE) : "spares"}]
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : [stage_db $stage]}]
set table    [expr {[info exists ::env(SPARES_TABLE)] ? $::env(SPARES_TABLE) : "$build_dir/spares/spares.tsv"}]
set failures 0

proc verdict {ok what {detail ""}} {
    if {!$ok} { incr ::failures }
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $what $detail]
}

# Up to three names of a list
proc examples {names} {
    if {![llength $names]} { return "" }
    return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# ============================================================================
# Module plan
# ============================================================================

# Kind (master without sg13g2_) and count in every module
set module_cells {
    inv_2          2
    nand2_2        2
    nor2_2         2
    dlygate4sd3_1  2
    and2_2         1
    or2_2          1
    xor2_1         1
    mux2_2         1
    a21oi_2        1
    o21ai_1        1
    buf_4          1
    antennanp      1
    sdfrbpq_1      1
    tielo          4
    tiehi          1
}
set flop_kind     sdfrbpq_1
set tie_kinds     {tielo tiehi}
set high_pins     {RESET_B}
set ungated_units {u_core/u_spi_regs u_core/u_clk_rst}
set table_header  {module column row bin_llx bin_lly bin_urx bin_ury fill rule unit clock_net x y cells}

# Legalising the spares moves logic cells across bin edges after the stage
# has judged the bins, so a bin this close to the threshold is not judged.
set fill_tolerance 0.005

# ============================================================================
# Inputs
# ============================================================================

set runnable 1
if {$stage ni {spares final}} {
    verdict 0 "stage" "SPARES_STAGE is $stage, not spares or final"
    set runnable 0
}

set settings {spare_bin_count spare_bin_fill spare_module_plan spare_cell_plan spare_plan_tolerance
              spare_reach_limit core_origin core_size macro_halo tie_fanout}
set missing [lmap name $settings { expr {[info exists $name] ? [continue] : $name} }]
if {[llength $missing]} {
    verdict 0 "settings" "missing from flow/settings.tcl: $missing"
    set runnable 0
} else {
    lassign [concat $spare_bin_count $spare_bin_count] columns rows
    if {![string is integer -strict $columns] || ![string is integer -strict $rows] || $columns < 1 || $rows < 1} {
        verdict 0 "settings" "spare_bin_count is not one or two counts: $spare_bin_count"
        set runnable 0
    }
}

# The stage's table, one row a module
set rows_read {}
if {![file readable $table]} {
    verdict 0 "spare table" "$table not found"
    set runnable 0
} else {
    set channel [open $table]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set bad {}
    if {[split [lindex $lines 0] \t] ne $table_header} {
        lappend bad "header: [lindex $lines 0]"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        set numbers [concat [lrange $fields 1 7] [lrange $fields 11 13]]
        set numeric [expr {[llength $fields] == [llength $table_header] &&
                           [llength [lsearch -all -not -regexp $numbers {^-?[0-9]+(\.[0-9]+)?$}]] == 0 &&
                           [lindex $fields 8] in {fill reach}}]
        if {!$numeric || ![regexp {^spare_[0-9]{2}_[0-9]{2}$} [lindex $fields 0]]} {
            lappend bad "line $number: $line"
            continue
        }
        foreach key $table_header value $fields { dict set rows_read [lindex $fields 0] $key $value }
    }
    if {[llength $bad]} {
        verdict 0 "spare table" "[llength $bad] lines not understood in $table[examples $bad]"
        set runnable 0
    } elseif {![dict size $rows_read]} {
        verdict 0 "spare table" "no module rows in $table"
        set runnable 0
    }
}

if {![file readable $database]} {
    verdict 0 "database" "$database not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare cells by module and kind
set modules {}
set misnamed {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_count
    if {![regexp {^(spare_([0-9]{2})_([0-9]{2}))_(.+)_([0-9]+)$} $name -> module column row kind index]} {
        lappend misnamed $name
        continue
    }
    dict lappend modules $module [list $kind $index $inst]
}
if {!$spare_count} {
    verdict 0 "spares found" "no spares found in $database"
    exit 1
}
if {!$runnable} {
    puts "check_spares: cannot run on $database"
    exit 1
}
puts [format "NOTE %-22s %s, %s stage" "database" $database $stage]

# ============================================================================
# Counts against the plan
# ============================================================================

proc within_plan {count plan} {
    return [expr {abs($count - $plan) <= $::spare_plan_tolerance * $plan}]
}
set module_count [dict size $modules]
verdict [within_plan $module_count $spare_module_plan] "module count" \
    [format "%d modules, plan %d +- %.0f %%" $module_count $spare_module_plan [expr {100 * $spare_plan_tolerance}]]
verdict [within_plan $spare_count $spare_cell_plan] "cell count" \
    [format "%d cells with their ties, plan %d +- %.0f %%" $spare_count $spare_cell_plan [expr {100 * $spare_plan_tolerance}]]

# Every module holds exactly the planned cells, each of its own master.
set faults $misnamed
dict for {module members} $modules {
    set found {}
    foreach member $members {
        lassign $member kind index inst
        if {[[$inst getMaster] getName] ne "sg13g2_$kind"} { lappend faults "[$inst getName] is [[$inst getMaster] getName]" }
        dict lappend found $kind $index
    }
    dict for {kind count} $module_cells {
        set indexes [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
        if {$indexes ne $wanted} { lappend faults "$module ${kind}: [llength $indexes] of $count" }
    }
    foreach kind [dict keys $found] {
        if {![dict exists $module_cells $kind]} { lappend faults "$module $kind not planned" }
    }
}
verdict [expr {![llength $faults]}] "module contents" \
    "[llength $faults] faults in $module_count modules of [dict size $module_cells] kinds[examples $faults]"

# ============================================================================
# Bins
# ============================================================================

# Positions are kept in database units, so that a cell centred on a bin
# edge falls on the same side as in the flow.
lassign [lmap value [concat $core_origin $core_size] { expr {round($value * $dbu)} }] core_x core_y core_width core_height
set bin_width  [expr {double($core_width) / $columns}]
set bin_height [expr {double($core_height) / $rows}]

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bin_of {x y} {
    set column [expr {int(floor(($x - $::core_x) / $::bin_width))}]
    set row    [expr {int(floor(($y - $::core_y) / $::bin_height))}]
    if {$column < 0 || $row < 0 || $column >= $::columns || $row >= $::rows} { return "" }
    return [format "%02d_%02d" $column $row]
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

# Placed standard cells by bin and unit, spares and fill left out; logic
# cells also leave out ties and diodes, for the reach.
set bin_area {}
set unit_area {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    lassign [center_of $inst] x y
    set key [bin_of $x $y]
    if {$key eq ""} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    dict set bin_area $key [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] + $area : $area}]
    if {[regexp {^(u_core/u_[^/]+)/} [$inst getName] -> unit]} {
        dict set unit_area $key $unit [expr {[dict exists $unit_area $key $unit] ? [dict get $unit_area $key $unit] + $area : $area}]
    }
    if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} { lappend logic_cells $x $y }
}

# Free area of a bin: its area less the union of the haloed macros in it
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc free_area {llx lly urx ury} {
    set clipped {}
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $llx)}]; set x1 [expr {min($x1, $urx)}]
        set y0 [expr {max($y0, $lly)}]; set y1 [expr {min($y1, $ury)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set xs [lsort -real -unique [concat $llx $urx {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat $lly $ury {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
    set covered 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $clipped {
                lassign $box bx0 by0 bx1 by1
                if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
                    set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return [expr {double($urx - $llx) * ($ury - $lly) - $covered}]
}

# Units of a bin, the largest area first
proc units_by_area {key} {
    if {![dict exists $::unit_area $key]} { return {} }
    return [lmap pair [lsort -real -decreasing -stride 2 -index 1 [dict get $::unit_area $key]] { set pair }]
}

set fills {}
set grid_faults {}
set frame ""
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key [format "%02d_%02d" $column $row]
        set llx [expr {$core_x + $column * $bin_width}]
        set lly [expr {$core_y + $row * $bin_height}]
        set urx [expr {$llx + $bin_width}]
        set ury [expr {$lly + $bin_height}]
        set free [free_area $llx $lly $urx $ury]
        set area [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0}]
        dict set fills $key [expr {$free > 0 ? $area / $free : 0.0}]

        # The table may give bins in die or in core coordinates, one for all rows.
        if {![dict exists $rows_read spare_$key]} continue
        set row_data [dict get $rows_read spare_$key]
        set given [lmap field {bin_llx bin_lly bin_urx bin_ury} { dict get $row_data $field }]
        set die_box  [lmap value [list $llx $lly $urx $ury] { microns $value }]
        set core_box [lmap value [list [expr {$llx - $core_x}] [expr {$lly - $core_y}] [expr {$urx - $core_x}] \
                                      [expr {$ury - $core_y}]] { microns $value }]
        set matches {}
        foreach {name box} [list die $die_box core $core_box] {
            set close 1
            foreach a $given b $box { if {abs($a - $b) > 0.01} { set close 0 } }
            if {$close} { lappend matches $name }
        }
        if {![llength $matches]} {
            lappend grid_faults "spare_$key bin $given"
        } elseif {$frame eq ""} {
            set frame [lindex $matches 0]
        } elseif {$frame ni $matches} {
            lappend grid_faults "spare_$key bin in $matches coordinates, earlier rows in $frame"
        }
        if {[dict get $row_data column] != $column || [dict get $row_data row] != $row} {
            lappend grid_faults "spare_$key column and row [dict get $row_data column] [dict get $row_data row]"
        }
    }
}

# One table row for every module, each module's centroid in its bin
set centroids {}
foreach module [lsort [dict keys $modules]] {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $modules $module]
    foreach member $members {
        lassign [center_of [lindex $member 2]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    dict set centroids $module [list $x $y]
    set key [string range $module 6 end]
    if {[bin_of $x $y] ne $key} {
        lappend grid_faults [format "%s centroid %.1f %.1f in bin %s" $module [microns $x] [microns $y] [bin_of $x $y]]
    }
    if {![dict exists $rows_read $module]} {
        lappend grid_faults "$module not in the table"
    } elseif {[dict get $rows_read $module cells] != [llength $members]} {
        lappend grid_faults "$module [llength $members] cells, table [dict get $rows_read $module cells]"
    }
}
foreach module [dict keys $rows_read] {
    if {![dict exists $modules $module]} { lappend grid_faults "$module in the table, not in the database" }
}
verdict [expr {![llength $grid_faults]}] "module bins" \
    [format "%d by %d bins of %.1f by %.1f um, table in %s coordinates, %d faults%s" $columns $rows \
        [microns $bin_width] [microns $bin_height] [expr {$frame eq "" ? "no" : $frame}] [llength $grid_faults] [examples $grid_faults]]

# Bin choice, judged where the logic has not moved since the stage
set reach_modules {}
set judged 0
set skipped 0
set choice_faults {}
set table_spread 0.0
set spread_bin ""
dict for {key fill} $fills {
    set module spare_$key
    if {[dict exists $rows_read $module] && abs($fill - [dict get $rows_read $module fill]) > $table_spread} {
        set table_spread [expr {abs($fill - [dict get $rows_read $module fill])}]
        set spread_bin [format "%s %.4f, table %s" $key $fill [dict get $rows_read $module fill]]
    }
    if {$stage ne "spares"} continue
    if {abs($fill - $spare_bin_fill) < $fill_tolerance} { incr skipped; continue }
    incr judged
    set wanted [expr {$fill >= $spare_bin_fill}]
    if {$wanted && ![dict exists $modules $module]} {
        lappend choice_faults [format "%s fill %.3f without module" $key $fill]
    } elseif {!$wanted && [dict exists $modules $module]} {
        lappend reach_modules $module
    }
}

# A module in a bin below the fill must be one of the reach rule: the table
# says so, and a logic cell in its bin or a neighbouring one lies farther
# than spare_reach_limit from every module of the fill rule.
set fill_centres {}
dict for {module centre} $centroids {
    if {[dict exists $rows_read $module rule] && [dict get $rows_read $module rule] eq "fill"} { lappend fill_centres $centre }
}
set limit_squared [expr {($spare_reach_limit * $dbu) ** 2}]
foreach module $reach_modules {
    if {![dict exists $rows_read $module rule] || [dict get $rows_read $module rule] ne "reach"} {
        lappend choice_faults "$module below the fill, table rule not reach"
        continue
    }
    scan [string range $module 6 end] "%d_%d" column row
    set needed 0
    foreach {x y} $logic_cells {
        scan [bin_of $x $y] "%d_%d" cell_column cell_row
        if {abs($cell_column - $column) > 1 || abs($cell_row - $row) > 1} continue
        set far 1
        foreach centre $fill_centres {
            lassign $centre cx cy
            if {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $limit_squared} { set far 0; break }
        }
        if {$far} { set needed 1; break }
    }
    if {!$needed} { lappend choice_faults "$module below the fill with no logic cell beyond the reach near it" }
}
if {$stage eq "spares"} {
    verdict [expr {![llength $choice_faults] && $table_spread < $fill_tolerance}] "bin choice" \
        [format "%d bins judged at fill %.2f, %d near it not judged, %d modules of the reach rule, table fills within %.4f (%s), %d faults%s" \
            $judged $spare_bin_fill $skipped [llength $reach_modules] $table_spread $spread_bin [llength $choice_faults] [examples $choice_faults]]
} else {
    puts [format "NOTE %-22s %s" "bin choice" "judged at the spares stage only (fills now differ by up to [format %.3f $table_spread])"]
}

# ============================================================================
# Clock sources of the units
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follows a clock pin back through buffers, inverters and delay cells;
# returns the pin that drives the first other cell, the nets on the way and
# the inversions.
proc clock_source {iterm} {
    global source_cache
    set start [$iterm getNet]
    if {[info exists source_cache($start)]} { return $source_cache($start) }
    set net $start
    set nets {}
    set inversions 0
    set source none
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        lappend nets [$net getName]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set source "net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1|dlyb.*)$} $master]} {
            if {[string match sg13g2_inv_* $master]} { incr inversions }
            set net [[$inst findITerm A] getNet]
            continue
        }
        set source "[$inst getName]/[[$driver getMTerm] getName]"
        break
    }
    set source_cache($start) [list $source $nets $inversions]
    return $source_cache($start)
}

proc is_gate {source} {
    return [regexp {^u_core/u_clk_rst/u_gate_[^/]+/.*/GCLK$} $source]
}

set core_pad NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} { set core_pad [$iterm getInst] }
}
if {$core_pad eq "NULL"} {
    verdict 0 "core_clk root" "no input pad on port core_clk"
    exit 1
}
set ungated_root "[$core_pad getName]/p2c"

# Each unit's registers by clock source; a unit's gate is the gate that
# clocks most of them.
set unit_sources {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    if {![regexp {^(u_core/u_[^/]+)/} [$inst getName] -> unit]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set source [lindex [clock_source $clock_pin] 0]
    set count [expr {[dict exists $unit_sources $unit $source] ? [dict get $unit_sources $unit $source] + 1 : 1}]
    dict set unit_sources $unit $source $count
}
set unit_gates {}
dict for {unit sources} $unit_sources {
    set best ""
    set most 0
    dict for {source count} $sources {
        if {[is_gate $source] && $count > $most} { set best $source; set most $count }
    }
    if {$best ne ""} { dict set unit_gates $unit $best }
}
foreach unit [lsort [dict keys $unit_sources]] {
    set summary [lmap {source count} [dict get $unit_sources $unit] { format "%s %d" $source $count }]
    puts [format "NOTE %-22s %s: %s" "unit clocks" $unit [join $summary ", "]]
}

# The clock of a bin comes from its filling unit, or where that unit has no
# gated core_clk registers of its own (host_clk and spi_sck logic), from the
# next unit by area that has.
proc clock_unit {first key} {
    foreach unit [concat [list $first] [units_by_area $key]] {
        if {$unit in $::ungated_units || [dict exists $::unit_gates $unit]} { return $unit }
    }
    return ""
}
proc expected_source {unit} {
    if {$unit in $::ungated_units} { return $::ungated_root }
    if {[dict exists $::unit_gates $unit]} { return [dict get $::unit_gates $unit] }
    return ""
}

# ============================================================================
# Bin units
# ============================================================================

# At the spares stage the filling unit is found from the placement; after
# the tree the table's unit stands, and must still have cells in the bin.
set bin_units {}
set unit_faults {}
set substitutes 0
foreach module [lsort [dict keys $modules]] {
    set key [string range $module 6 end]
    set ranked [units_by_area $key]
    set given [expr {[dict exists $rows_read $module] ? [dict get $rows_read $module unit] : ""}]
    if {$stage eq "spares"} {
        set filling [lindex $ranked 0]
        set clock_unit [clock_unit $filling $key]
        if {$filling eq ""} {
            lappend unit_faults "$module: no unit cells in its bin"
        } elseif {$given ne $filling && $given ne $clock_unit} {
            lappend unit_faults "$module: table $given, placement $filling"
        }
    } else {
        set filling $given
        set clock_unit [clock_unit $filling $key]
        if {$given ni $ranked} { lappend unit_faults "$module: table unit $given has no cells in its bin" }
    }
    if {$clock_unit eq ""} { lappend unit_faults "$module: no unit in its bin on core_clk" }
    if {$clock_unit ne $filling} { incr substitutes }
    dict set bin_units $module $clock_unit
}
verdict [expr {![llength $unit_faults]}] "bin units" \
    "[dict size $bin_units] modules, [expr {$stage eq "spares" ? "units from the placement" : "units from the table"}],\
     $substitutes clocked by the next unit on core_clk, [llength $unit_faults] faults[examples $unit_faults]"

# ============================================================================
# Ties, outputs and dont_touch
# ============================================================================

# A tie net carries only inputs of its own module's spares, and perhaps a
# routing diode, within the fanout limit.
set tie_faults {}
set tie_count 0
set tie_nets {}
dict for {module members} $modules {
    foreach member $members {
        lassign $member kind index inst
        if {$kind ni $tie_kinds} continue
        incr tie_count
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} { lappend tie_faults "[$inst getName] unconnected"; continue }
        set wanted [expr {$kind eq "tielo" ? "${module}_low_$index" : "${module}_high_$index"}]
        if {[$net getName] ne $wanted} { lappend tie_faults "[$inst getName] drives [$net getName]" }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] > $tie_fanout} { lappend tie_faults "[$net getName] [llength $loads] loads" }
        foreach iterm $loads {
            set load [$iterm getInst]
            if {![string match ${module}_* [$load getName]] && [[$load getMaster] getType] ne "CORE_ANTENNACELL"} {
                lappend tie_faults "[$net getName] reaches [$load getName]"
            }
        }
        if {[llength [$net getBTerms]]} { lappend tie_faults "[$net getName] reaches a port" }
        dict set tie_nets [$net getName] [expr {$kind eq "tielo" ? 0 : 1}]
    }
}
verdict [expr {$tie_count && ![llength $tie_faults]}] "tie cells" \
    "$tie_count ties, fanout limit $tie_fanout, [llength $tie_faults] faults[examples $tie_faults]"

# Every input but a flop's clock sits on a tie net of its module, low but
# RESET_B; every output is open.
set pins 0
set input_faults {}
set output_faults {}
dict for {module members} $modules {
    foreach member $members {
        lassign $member kind index inst
        if {$kind in $tie_kinds} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin  "[$inst getName]/[$mterm getName]"
            set net  [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$others} { lappend output_faults "$pin drives [$net getName]" }
                continue
            }
            if {$kind eq $flop_kind && [$mterm getName] eq "CLK"} continue
            incr pins
            set level [expr {[$mterm getName] in $high_pins ? 1 : 0}]
            if {$net eq "NULL"} {
                lappend input_faults "$pin open"
            } elseif {![dict exists $tie_nets [$net getName]] || ![string match ${module}_* [$net getName]]} {
                lappend input_faults "$pin on [$net getName]"
            } elseif {[dict get $tie_nets [$net getName]] != $level} {
                lappend input_faults "$pin tied [dict get $tie_nets [$net getName]], wants $level"
            }
        }
    }
}
verdict [expr {$pins && ![llength $input_faults]}] "inputs tied" \
    "$pins inputs on their module's ties, [llength $input_faults] faults[examples $input_faults]"
verdict [expr {![llength $output_faults]}] "outputs open" \
    "[llength $output_faults] spare outputs connected[examples $output_faults]"

# Every spare and revision strap cell has its supply pins on VDD and VSS;
# global_connect skips dont_touch cells.
set supply_pins 0
set supply_faults {}
set supplied {}
dict for {module members} $modules {
    foreach member $members { lappend supplied [lindex $member 2] }
}
foreach inst [$block getInsts] {
    if {[string match *u_revision_straps/* [$inst getName]]} { lappend supplied $inst }
}
foreach inst $supplied {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
    }
}
verdict [expr {$supply_pins && ![llength $supply_faults]}] "supplies" \
    "$supply_pins supply pins of spare and strap cells, [llength $supply_faults] not on VDD or VSS[examples $supply_faults]"

# Gates and ties are dont_touch, and flops free for the tree builder.
set held 0
set touch_faults {}
dict for {module members} $modules {
    foreach member $members {
        lassign $member kind index inst
        set wanted [expr {$kind ne $flop_kind}]
        if {[$inst isDoNotTouch] != $wanted} {
            lappend touch_faults "[$inst getName] [expr {$wanted ? "not dont_touch" : "dont_touch"}]"
        } elseif {$wanted} {
            incr held
        }
    }
}
verdict [expr {![llength $touch_faults]}] "dont_touch" \
    "$held gates and ties dont_touch, flops free, [llength $touch_faults] faults[examples $touch_faults]"

# ============================================================================
# Spare flops: clock and scan
# ============================================================================

set flops 0
set gated 0
set ungated 0
set clock_faults {}
set scan_faults {}
dict for {module members} $modules {
    set unit [dict get $bin_units $module]
    set wanted [expr {$unit eq "" ? "" : [expected_source $unit]}]
    foreach member $members {
        lassign $member kind index inst
        if {$kind ne $flop_kind} continue
        incr flops
        set name [$inst getName]
        lassign [clock_source [$inst findITerm CLK]] source path inversions
        if {$source eq $ungated_root} { incr ungated } elseif {[is_gate $source]} { incr gated }
        if {$source eq $ungated_root && $unit ni $ungated_units} {
            lappend clock_faults "$name on the ungated root in a bin of $unit"
        } elseif {$source ne $wanted} {
            lappend clock_faults "$name from $source, $unit wants $wanted"
        } elseif {$inversions % 2} {
            lappend clock_faults "$name behind $inversions inverters"
        } elseif {[dict exists $rows_read $module] && [dict get $rows_read $module clock_net] ni $path} {
            lappend clock_faults "$name not behind the table's [dict get $rows_read $module clock_net]"
        }

        # Out of every chain: scan input and enable tied low, output open
        foreach pin {SCE SCD} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]]} {
                lappend scan_faults "$name/$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
            }
        }
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend scan_faults "$name/Q drives [$net getName]"
        }
    }
}
verdict [expr {$flops == $module_count && ![llength $clock_faults]}] "flop clocks" \
    "$flops flops, $gated behind their unit's gate, $ungated on the ungated root\
     ([join $ungated_units { and }] bins only), [llength $clock_faults] faults[examples $clock_faults]"
verdict [expr {![llength $scan_faults]}] "flops out of scan" \
    "$flops flops with SCE and SCD tied low and Q open, [llength $scan_faults] faults[examples $scan_faults]"

# ============================================================================
# Reach
# ============================================================================

# Largest distance from a logic cell to the nearest module centroid
set centers [dict values $centroids]
set reach 0.0
set farthest ""
foreach {x y} $logic_cells {
    set nearest 1e12
    foreach center $centers {
        lassign $center cx cy
        set squared [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$squared < $nearest} { set nearest $squared }
    }
    if {$nearest > $reach} { set reach $nearest; set farthest [format "%.1f %.1f" [microns $x] [microns $y]] }
}
set reach [microns [expr {sqrt($reach)}]]
verdict [expr {[llength $logic_cells] && $reach <= $spare_reach_limit}] "reach" \
    [format "%.1f um from the logic cell at %s, limit %.1f um, %d logic cells" $reach $farthest \
        $spare_reach_limit [expr {[llength $logic_cells] / 2}]]

if {$failures} {
    puts "check_spares: FAIL, $failures rules missed"
    exit 1
}
puts "check_spares: PASS"
