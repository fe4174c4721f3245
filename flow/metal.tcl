# ----------------------------------------------------------------------------
# metal.tcl : metal-only revision strap change on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
if {![info exists ::env(METAL_BITS)]} { utl::error FLW 801 "METAL_BITS names no revision bit" }
load_stage [expr {[info exists ::env(METAL_DB)] ? $::env(METAL_DB) : [stage_db final]}]
set block [ord::get_db_block]
set out_dir [expr {[info exists ::env(METAL_OUT)] ? $::env(METAL_OUT) : "$build_dir/metal"}]
file mkdir $out_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# ============================================================================
# Revision bits
# ============================================================================

# Each bit named in METAL_BITS moves its net to the other cell of its pair,
# whichever of the two drives it now.
# The cells and nets are dont_touch in the base, so the mark is lifted for
# the edit and set again.
global_route -start_incremental
set rerouted {}
foreach bit $::env(METAL_BITS) {
    set strap u_core/u_spi_regs/u_revision_straps/u_bit$bit
    set high [[$block findInst ${strap}_high] findITerm L_HI]
    set low  [[$block findInst ${strap}_low] findITerm L_LO]
    if {[$low getNet] ne "NULL" && [llength [[$low getNet] getITerms]] > 1} {
        set from $low
        set to   $high
    } else {
        set from $high
        set to   $low
    }
    set net   [$from getNet]
    set spare [$to getNet]
    foreach object [list [$from getInst] [$to getInst] $net] { $object setDoNotTouch 0 }
    if {$spare ne "NULL"} { $spare setDoNotTouch 0; $to disconnect }
    $from disconnect
    $to connect $net
    if {$spare ne "NULL"} { $from connect $spare; $spare setDoNotTouch 1 }
    foreach object [list [$from getInst] [$to getInst] $net] { $object setDoNotTouch 1 }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [$net getName]
    puts "Revision bit $bit: [$net getName] moved from [[$from getInst] getName] to [[$to getInst] getName]"
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ============================================================================
# Detailed route of the moved nets
# ============================================================================

detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter 40 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/sitiawan_rip.odb
write_verilog $out_dir/sitiawan_rip.v
puts "Nets rerouted: [llength $rerouted]"
