# ----------------------------------------------------------------------------
# views.tcl : hand-off LEF, netlists, SPEF, Liberty and SDC
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set final_db  [expr {[info exists ::env(FINAL_DB)]  ? $::env(FINAL_DB)  : [stage_db final]}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# The typical corner is timed for the hand-off views only.
dict set corners typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}

# Returns the mode's constraints as they apply to the routed netlist. The
# tree is built, so the propagated-clock branch is written out plainly and a
# reader needs no flow variable to get propagated clocks.
proc final_sdc {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set branch {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock [^\n]*)\n\}}
    if {![regsub $branch $text {\1} text]} {
        utl::error FLW 601 "No propagated-clock branch in $file"
    }
    return $text
}

# ============================================================================
# Liberty timing model, one corner per session
# ============================================================================

# With several corners loaded, the fast model takes the slow corner's
# clock-to-output times and hides hold misses, so each corner is timed in a
# session of its own, on its own Liberty and SPEF.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    foreach file [corner_libs $corner] { read_liberty $file }
    read_db $final_db
    read_spef $views_dir/sitiawan_rip_$corner.spef

    # The model would count the board's driving cell into every input arc,
    # so set_driving_cell is dropped from the functional constraints.
    regsub -all -line {^set_driving_cell .*$} [final_sdc $sdc_func] {} model_sdc
    set channel [file tempfile model_sdc_file .sdc]
    puts $channel $model_sdc
    close $channel
    read_sdc $model_sdc_file
    file delete $model_sdc_file

    # A generated clock on an output port gives the model an arc from
    # head_clk to itself, so head_clk is modelled as an output of core_clk,
    # which the head lanes are also timed from.
    delete_generated_clock [get_clocks head_clk]

    set lib_file $views_dir/sitiawan_rip_$corner.lib
    write_timing_model -library_name sitiawan_rip_$corner -cell_name sitiawan_rip $lib_file

    # Supply ports come out as signal inputs without arcs, which the logical
    # netlist does not have, so they are removed; the LEF carries them.
    set channel [open $lib_file]
    set lib [read $channel]
    close $channel
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set group "\n    pin(\"[$term getName]\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
        set start [string first $group $lib]
        if {$start < 0} { utl::error FLW 604 "Supply pin [$term getName] not found in $lib_file" }
        set lib [string replace $lib $start [expr {$start + [string length $group] - 1}]]
    }
    set channel [open $lib_file w]
    puts -nonewline $channel $lib
    close $channel
    exit
}

read_db $final_db
set block [ord::get_db_block]

# ============================================================================
# Netlists
# ============================================================================

# Fillers, pad spacers, corner cells and bond pads have no function. The
# physical netlist keeps them, with every supply connection, for LVS.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $views_dir/sitiawan_rip.v
write_verilog -include_pwr_gnd $views_dir/sitiawan_rip_physical.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit's extraction rules are nominal, so capacitance is taken 12% up at
# slow and 12% down at fast, as in the sign-off corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_root/rcx_patterns.rules
set applied 1.0
foreach corner [dict keys $corners] {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
    set applied $scale
    set spef_file $views_dir/sitiawan_rip_$corner.spef
    write_spef $spef_file
    if {![file exists $spef_file]} { utl::error FLW 605 "No parasitics extracted from $final_db" }
}

# ============================================================================
# Mode constraints
# ============================================================================

foreach mode {func shift} {
    set channel [open $views_dir/sitiawan_rip_$mode.sdc w]
    puts -nonewline $channel [final_sdc [set sdc_$mode]]
    close $channel
}

# ============================================================================
# Abstract
# ============================================================================

# The chip is bonded, so each signal pin moves from its Metal5 stub at the
# pad cell to the bond pad on TopMetal2, where the supply pins already sit.
set bond_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    foreach iterm [[$term getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "COVER"} continue
        set box [$iterm getBBox]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
    if {[llength [$term getBPins]] != 1} {
        utl::error FLW 602 "Port [$term getName] has [llength [$term getBPins]] bond pads"
    }
}

set lef_file $views_dir/sitiawan_rip.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract covers every occupied layer with one obstruction, bond pads
# included, which would leave nothing to bond to. The TopMetal2 cover is
# rewritten as strips between the bond pads, slab by slab in y, with strips
# of equal width in consecutive slabs merged.
set dbu   [$block getDbUnitsPerMicron]
set pads  {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $bond_layer} {
                lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set channel [open $lef_file]
set lef [read $channel]
close $channel
set obstruction_start [string first "\n  OBS\n" $lef]
set cover {\n(\s*)LAYER TopMetal2 ;\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n}
if {$obstruction_start < 0 || ![regexp -start $obstruction_start $cover $lef cover_text indent x0 y0 x1 y1]} {
    utl::error FLW 603 "No TopMetal2 obstruction in $lef_file"
}
foreach name {x0 y0 x1 y1} { set $name [expr {round([set $name] * $dbu)}] }

set edges [list $y0 $y1]
foreach pad $pads { lappend edges [lindex $pad 1] [lindex $pad 3] }
set edges [lsort -integer -unique $edges]
set open_strips {}
set strips {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set x $x0
    set row {}
    foreach pad [lsort -integer -index 0 $pads] {
        lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
        if {$pad_y0 > $bottom || $pad_y1 < $top} continue
        if {$pad_x0 > $x} { lappend row [list $x $pad_x0] }
        set x [expr {max($x, $pad_x1)}]
    }
    if {$x < $x1} { lappend row [list $x $x1] }
    set next {}
    foreach span $row {
        set start [expr {[dict exists $open_strips $span] ? [dict get $open_strips $span] : $bottom}]
        dict set next $span $start
    }
    dict for {span start} $open_strips {
        if {![dict exists $next $span]} { lappend strips [list {*}$span $start $bottom] }
    }
    set open_strips $next
}
dict for {span start} $open_strips { lappend strips [list {*}$span $start $y1] }

set rects "\n${indent}LAYER TopMetal2 ;\n"
foreach strip [lsort -integer -index 2 $strips] {
    lassign $strip left right bottom top
    append rects [format "%s RECT  %.3f %.3f %.3f %.3f ;\n" $indent \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
}
set cover_first [string first $cover_text $lef $obstruction_start]
set lef [string replace $lef $cover_first [expr {$cover_first + [string length $cover_text] - 1}] $rects]
set channel [open $lef_file w]
puts -nonewline $channel $lef
close $channel
