# ----------------------------------------------------------------------------
# spares.tcl : spare cell modules and revision strap placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
load_stage [stage_db scan]
read_sdc $sdc_func
source $project_root/flow/wire_rc.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set report_dir $build_dir/spares
file mkdir $report_dir

proc um {value} { return [expr {round($value * $::dbu)}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

# A logic cell: a placed standard cell of the netlist, not a pad, macro,
# tap, filler or spare.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller] || [$master isEndCap]} { return 0 }
    if {[string match sg13g2_IOPad* [$master getName]] || [string match *filler* [$master getName]]} { return 0 }
    if {[string match spare_* [$inst getName]]} { return 0 }
    return [expr {[$master getType] eq "CORE"}]
}

proc unit_of {inst} {
    set parts [split [$inst getName] /]
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} { return [join [lrange $parts 0 1] /] }
    return [lindex $parts 0]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Clock nets of the units
# ============================================================================

# The ungated core_clk net leaves the pad; each unit gate (a clock_gate
# instance, sg13g2_slgcp_1) drives a gated net from it. A unit's clock net is
# the core_clk net that clocks most of its registers. Registers on host_clk,
# spi_sck, the divided head clock or a synchroniser of another clock are
# not counted, since their changes take no spare flop.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set root_net [[$inst findITerm p2c] getNet]
}
if {$root_net eq "" || $root_net eq "NULL"} { utl::error FLW 401 "core_clk pad net not found" }

set gated_nets {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    dict set gated_nets [$net getName] [$inst getName]
}
if {[dict size $gated_nets] != 5} { utl::error FLW 402 "Expected 5 unit clock gates, found [dict size $gated_nets]" }

set unit_clock_counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {$net ne $root_net && ![dict exists $gated_nets [$net getName]]} continue
    set unit [unit_of $inst]
    set name [$net getName]
    set count [expr {[dict exists $unit_clock_counts $unit $name] ? [dict get $unit_clock_counts $unit $name] + 1 : 1}]
    dict set unit_clock_counts $unit $name $count
}

# Only the SPI registers and the clock and reset unit take the ungated net.
set ungated_units {u_core/u_spi_regs u_core/u_clk_rst}
set unit_clock {}
dict for {unit counts} $unit_clock_counts {
    set best ""
    set best_count 0
    dict for {name count} $counts {
        set ungated [expr {$name eq [$root_net getName]}]
        if {$ungated != ($unit in $ungated_units)} continue
        if {$count > $best_count} { set best $name; set best_count $count }
    }
    if {$best ne ""} { dict set unit_clock $unit $best }
}
puts "Unit clock nets:"
dict for {unit net} $unit_clock {
    set gate [expr {[dict exists $gated_nets $net] ? [dict get $gated_nets $net] : "ungated"}]
    puts [format "  %-28s %-40s %s" $unit $net $gate]
}

# ============================================================================
# Bins
# ============================================================================

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set bin_width  [expr {([$core xMax] - $core_llx) / double($spare_bin_count)}]
set bin_height [expr {([$core yMax] - $core_lly) / double($spare_bin_count)}]

proc bin_of {x y} {
    set column [expr {min($::spare_bin_count - 1, max(0, int(($x - $::core_llx) / $::bin_width)))}]
    set row    [expr {min($::spare_bin_count - 1, max(0, int(($y - $::core_lly) / $::bin_height)))}]
    return [list $column $row]
}

proc overlap {alx aly aux auy blx bly bux buy} {
    set width  [expr {min($aux, $bux) - max($alx, $blx)}]
    set height [expr {min($auy, $buy) - max($aly, $bly)}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {double($width) * $height}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Standard-cell area, cell centres and area by unit, for each bin. The
# revision straps are left out: the global placer puts them anywhere, and
# they move beside the SPI read multiplexer below. Counted where the placer
# left them, one strap tie at the die's corner (run 019) gave a bin of
# host_clk logic a module whose flop took the ungated root.
set bin_area {}
set bin_sum_x {}
set bin_sum_y {}
set bin_cells {}
set bin_units {}
set logic_centres {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    if {[string match u_core/u_spi_regs/u_revision_straps/* [$inst getName]]} continue
    lassign [center $inst] x y
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { lappend logic_centres [list $x $y] }
    set key [bin_of $x $y]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set bin_area $key [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] + $area : $area}]
    dict set bin_sum_x $key [expr {[dict exists $bin_sum_x $key] ? [dict get $bin_sum_x $key] + $x : $x}]
    dict set bin_sum_y $key [expr {[dict exists $bin_sum_y $key] ? [dict get $bin_sum_y $key] + $y : $y}]
    dict incr bin_cells $key
    set unit [unit_of $inst]
    set previous [expr {[dict exists $bin_units $key $unit] ? [dict get $bin_units $key $unit] : 0.0}]
    dict set bin_units $key $unit [expr {$previous + $area}]
}

# ============================================================================
# Spare modules
# ============================================================================

# Cells of one module. Every gate input is tied low, the flop's reset high,
# and each tie cell drives at most the Liberty fanout limit.
set module_cells {
    inv_2 2  nand2_2 2  nor2_2 2  dlygate4sd3_1 2  and2_2 1  or2_2 1  xor2_1 1
    mux2_2 1  a21oi_2 1  o21ai_1 1  buf_4 1  antennanp 1  sdfrbpq_1 1
}
set tie_fanout_limit 8

proc master {kind} {
    set master [$::db findMaster sg13g2_$kind]
    if {$master eq "NULL"} { utl::error FLW 403 "No master sg13g2_$kind" }
    return $master
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Ties of one polarity, a new cell each time the last one is full.
proc tie {module polarity iterm} {
    global tie_use tie_cells
    set kind [expr {$polarity ? "tiehi" : "tielo"}]
    set key $module/$kind
    if {![dict exists $tie_use $key] || [lindex [dict get $tie_use $key] 1] >= $::tie_fanout_limit} {
        set index [expr {[dict exists $tie_use $key] ? [lindex [dict get $tie_use $key] 2] + 1 : 0}]
        set inst [odb::dbInst_create $::block [master $kind] ${module}_${kind}_$index]
        set net [new_net ${module}_[expr {$polarity ? "high" : "low"}]_$index]
        [$inst findITerm [expr {$polarity ? "L_HI" : "L_LO"}]] connect $net
        dict lappend tie_cells $module $inst
        dict set tie_use $key [list $net 0 $index]
    }
    lassign [dict get $tie_use $key] net count index
    $iterm connect $net
    dict set tie_use $key [list $net [incr count] $index]
}

set tie_use {}
set tie_cells {}
set modules {}
set spare_flops {}
set kept_cells {}

proc bin_box {key} {
    global core_llx core_lly bin_width bin_height
    lassign $key column row
    return [list [expr {round($core_llx + $column * $bin_width)}] [expr {round($core_lly + $row * $bin_height)}] \
        [expr {round($core_llx + ($column + 1) * $bin_width)}] [expr {round($core_lly + ($row + 1) * $bin_height)}]]
}

# One module at the centroid of a bin's cells, its flop on the clock net of
# the unit that fills the bin (by area, of those with a core_clk net).
proc add_module {key fill rule} {
    global block bin_units unit_clock bin_cells bin_sum_x bin_sum_y module_cells tie_cells modules spare_flops kept_cells
    lassign $key column row
    set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $bin_units $key]]
    set unit ""
    foreach {candidate candidate_area} $ranked {
        if {[dict exists $unit_clock $candidate]} { set unit $candidate; break }
    }
    if {$unit eq ""} { utl::error FLW 404 "Bin $column $row has no unit on core_clk" }
    set clock_net [$block findNet [dict get $unit_clock $unit]]
    set filler_unit [lindex $ranked 0]

    set count [dict get $bin_cells $key]
    set x [expr {round([dict get $bin_sum_x $key] / double($count))}]
    set y [expr {round([dict get $bin_sum_y $key] / double($count))}]
    set module [format "spare_%02d_%02d" $column $row]

    set cells {}
    foreach {kind number} $module_cells {
        for {set index 0} {$index < $number} {incr index} {
            set inst [odb::dbInst_create $block [master $kind] ${module}_${kind}_$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { tie $module 1 $iterm }
                    default { tie $module 0 $iterm }
                }
            }
            if {[[$inst getMaster] isSequential]} {
                lappend spare_flops [list [$inst getName] [$clock_net getName] $unit]
            } else {
                lappend kept_cells $inst
            }
        }
    }
    foreach inst [dict get $tie_cells $module] {
        lappend kept_cells $inst
        lappend cells $inst
    }
    foreach inst $cells {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    lappend modules [dict create name $module column $column row $row box [bin_box $key] \
        fill $fill rule $rule unit $unit filler $filler_unit clock [$clock_net getName] x $x y $y cells [llength $cells]]
    return [list $x $y]
}

# Every bin that standard cells fill to spare_bin_fill of its free area
set bin_fill {}
for {set row 0} {$row < $spare_bin_count} {incr row} {
    for {set column 0} {$column < $spare_bin_count} {incr column} {
        set key [list $column $row]
        lassign [bin_box $key] llx lly urx ury
        set free [expr {double($urx - $llx) * ($ury - $lly)}]
        foreach box $macro_boxes { set free [expr {$free - [overlap $llx $lly $urx $ury {*}$box]}] }
        set area [expr {[dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0}]
        dict set bin_fill $key [expr {$free > 0 ? $area / $free : 0.0}]
        if {[dict get $bin_fill $key] >= $spare_bin_fill} { add_module $key [dict get $bin_fill $key] fill }
    }
}

# The fill rule leaves the sparse logic along the SRAM pin rows with no
# module near it (480 um on the first run). While a logic cell lies farther
# than spare_reach_limit from every module, its bin gets one as well, if it
# has none and holds cells of a unit with a core_clk net for the flop. The
# host_clk logic by the pads has no such unit, so it may stay farther.
proc eligible {key} {
    if {$key in $::taken || ![dict exists $::bin_units $key]} { return 0 }
    foreach unit [dict keys [dict get $::bin_units $key]] {
        if {[dict exists $::unit_clock $unit]} { return 1 }
    }
    return 0
}
set nearest {}
foreach centre $logic_centres {
    lassign $centre x y
    set best 1e30
    foreach module $modules {
        set best [expr {min($best, hypot($x - [dict get $module x], $y - [dict get $module y]))}]
    }
    lappend nearest $best
}
set reach_limit [um $spare_reach_limit]
set taken [lmap module $modules {list [dict get $module column] [dict get $module row]}]
while {1} {
    set worst 0.0
    set worst_key ""
    foreach centre $logic_centres distance $nearest {
        if {$distance <= $reach_limit || $distance <= $worst} continue
        set key [bin_of {*}$centre]
        if {![eligible $key]} continue
        set worst $distance
        set worst_key $key
    }
    if {$worst_key eq ""} break
    lassign [add_module $worst_key [dict get $bin_fill $worst_key] reach] x y
    lappend taken $worst_key
    set nearest [lmap centre $logic_centres distance $nearest {
        expr {min($distance, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}
    }]
}
puts "Spare modules: [llength $modules]"

# ============================================================================
# Revision straps
# ============================================================================

# The eight tie pairs stand side by side in one row, beside the SPI
# registers' read multiplexer, so that a metal-only change moves a bit's net
# over a few microns.
set spi_x 0.0
set spi_y 0.0
set spi_count 0
set straps {}
foreach inst [$block getInsts] {
    if {[string match u_core/u_spi_regs/u_revision_straps/* [$inst getName]]} { lappend straps $inst; continue }
    if {![string match u_core/u_spi_regs/* [$inst getName]] || ![is_logic $inst]} continue
    lassign [center $inst] x y
    set spi_x [expr {$spi_x + $x}]
    set spi_y [expr {$spi_y + $y}]
    incr spi_count
}
if {[llength $straps] != 16} { utl::error FLW 405 "Expected 16 strap cells, found [llength $straps]" }
set straps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $straps]
# The row is put on the site grid and held while the other cells are
# legalised around it.
set strap_x [expr {round($spi_x / $spi_count)}]
set strap_y [expr {round($spi_y / $spi_count)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$strap_y < [$box yMin] || $strap_y >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set strap_x [expr {[$box xMin] + round(($strap_x - [$box xMin]) / double($site_width)) * $site_width}]
    set strap_y [$box yMin]
    set strap_orient [$row getOrient]
}
foreach inst $straps {
    $inst setOrient $strap_orient
    $inst setLocation $strap_x $strap_y
    $inst setPlacementStatus FIRM
    set strap_x [expr {$strap_x + [[$inst getMaster] getWidth]}]
}

# ============================================================================
# Legalisation
# ============================================================================

# The gates and ties are marked dont_touch once their supply pins are
# joined, since global_connect skips dont_touch cells.
global_connect
foreach inst $kept_cells {
    $inst setDoNotTouch 1
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
detailed_placement
foreach inst $straps { $inst setPlacementStatus PLACED }
check_placement -verbose

# The straps must stay in pairs after legalisation.
set strap_report {}
foreach {high low} [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $straps] {
    lassign [$high getLocation] high_x high_y
    lassign [$low getLocation] low_x low_y
    set gap [expr {abs($high_x - $low_x) + abs($high_y - $low_y)}]
    lappend strap_report [list [$high getName] [$low getName] [microns $high_x] [microns $high_y] \
        [microns $low_x] [microns $low_y] [microns $gap]]
}

estimate_parasitics -placement
write_db [stage_db spares]

# ============================================================================
# Reports
# ============================================================================

# Largest distance from a logic cell to the nearest module centre
set reach 0.0
set reach_cell ""
foreach centre $logic_centres {
    lassign $centre x y
    set nearest 1e30
    foreach module $modules {
        set distance [expr {hypot($x - [dict get $module x], $y - [dict get $module y])}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} { set reach $nearest; set reach_cell $centre }
}
set reach [microns $reach]

set cell_total 0
foreach module $modules { incr cell_total [dict get $module cells] }

set tsv [open $report_dir/spares.tsv w]
puts $tsv [join {module column row bin_llx bin_lly bin_urx bin_ury fill rule unit clock_net x y cells} \t]
foreach module $modules {
    lassign [dict get $module box] llx lly urx ury
    puts $tsv [join [list [dict get $module name] [dict get $module column] [dict get $module row] \
        [microns $llx] [microns $lly] [microns $urx] [microns $ury] [format %.3f [dict get $module fill]] \
        [dict get $module rule] [dict get $module unit] [dict get $module clock] [format %.2f [microns [dict get $module x]]] \
        [format %.2f [microns [dict get $module y]]] [dict get $module cells]] \t]
}
close $tsv

set rpt [open $report_dir/spares.rpt w]
puts $rpt "Spare cells"
puts $rpt [format "Bins: %d by %d of %.1f by %.1f um, a module where standard cells fill at least %.0f%% of the free area" \
    $spare_bin_count $spare_bin_count [microns $bin_width] [microns $bin_height] [expr {100 * $spare_bin_fill}]]
set reach_modules [llength [lsearch -all -index 1 [lmap module $modules {list x [dict get $module rule]}] reach]]
puts $rpt [format "Modules: %d (plan %d), %d by fill and %d for reach" [llength $modules] $spare_module_plan \
    [expr {[llength $modules] - $reach_modules}] $reach_modules]
puts $rpt [format "Cells with ties: %d (plan %d), spare flops %d" $cell_total $spare_cell_plan [llength $spare_flops]]
puts $rpt [format "Largest distance from a logic cell to its nearest module: %.1f um (plan %.1f), at %.1f %.1f" \
    $reach $spare_reach_limit [microns [lindex $reach_cell 0]] [microns [lindex $reach_cell 1]]]
puts $rpt ""
puts $rpt "Modules by bin"
puts $rpt [format "%-13s %6s %6s %6s %-6s %9s %9s  %-26s %-26s %5s" module column row fill rule x y "unit (by area)" "clock unit" cells]
foreach module $modules {
    puts $rpt [format "%-13s %6d %6d %5.1f%% %-6s %9.1f %9.1f  %-26s %-26s %5d" [dict get $module name] \
        [dict get $module column] [dict get $module row] [expr {100 * [dict get $module fill]}] [dict get $module rule] \
        [microns [dict get $module x]] [microns [dict get $module y]] [dict get $module filler] [dict get $module unit] \
        [dict get $module cells]]
}
puts $rpt ""
puts $rpt "Spare flops"
puts $rpt [format "%-30s %-44s %s" flop "clock net" unit]
foreach flop $spare_flops { puts $rpt [format "%-30s %-44s %s" {*}$flop] }
puts $rpt ""
puts $rpt "Revision strap pairs (um)"
foreach pair $strap_report {
    puts $rpt [format "%-52s %-52s %8.2f %8.2f  %8.2f %8.2f  gap %.2f" {*}$pair]
}
close $rpt

puts [format "Spare modules %d, cells %d, flops %d, largest distance %.1f um" \
    [llength $modules] $cell_total [llength $spare_flops] $reach]
