# ----------------------------------------------------------------------------
# finish.tcl : filler cells, final views, seal ring and GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 6
load_stage [stage_db fix]

set final_dir $build_dir/final
file mkdir $final_dir
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# ============================================================================
# Filler cells
# ============================================================================

# Plain fillers only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

write_db      $final_dir/sitiawan_rip.odb
write_def     $final_dir/sitiawan_rip.def
write_verilog $final_dir/sitiawan_rip.v

# ============================================================================
# Stream out
# ============================================================================

# KLayout finds the LEFs of the technology file from the DEF's folder, so
# the file is written there; streamed from elsewhere, the GDS loses its vias.
set lef_files [list $kit_root/lef/sg13g2_tech.lef $kit_root/lef/sg13g2_stdcell.lef \
    $kit_root/lef/sg13g2_io.lef $kit_root/lef/bondpad_70x70.lef]
set gds_files [list $kit_root/gds/sg13g2_stdcell.gds $kit_root/gds/sg13g2_io.gds \
    $kit_root/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    lappend lef_files $sram_root/lef/$master.lef
    lappend gds_files $sram_root/gds/$master.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $kit_root/sg13g2.lyt --output $final_dir/sitiawan_rip.lyt \
    --lef-files {*}$lef_files --reference-dir $final_dir --map-files $kit_root/sg13g2.map

# Seal ring over the die edge, from the kit's PCell
set env(PDK) ihp-sg13g2
set env(KLAYOUT_PATH) $klayout_dir
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/sealring.py \
    -rd width=$die_size -rd height=$die_size -rd output=$final_dir/sealring.gds \
    > $final_dir/sealring.log 2>@1

# The SRAM GDS holds empty placeholder cells, which the merge would report.
set env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=sitiawan_rip -rd in_def=$final_dir/sitiawan_rip.def \
    -rd in_files=[join $gds_files " "] -rd seal_file=$final_dir/sealring.gds \
    -rd out_file=$final_dir/sitiawan_rip_unfilled.gds -rd tech_file=$final_dir/sitiawan_rip.lyt \
    -rd layer_map=$kit_root/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
    > $final_dir/stream.log 2>@1

# Activ, GatPoly and Metal1 to Metal5 fill from the project's own script,
# then the kit's TopMetal fill. The kit's Activ and poly fill is left out: on
# this die size it runs for well over half an hour and needs about 14 GB. Its
# Metal1 to Metal5 squares are left out too: at their fixed 1.5 and 2.0 um
# spacing they fit few gaps between routed tracks and fail MFil.h.
exec $::env(PYTHON_EXE) $project_root/flow/fill.py $final_dir/sitiawan_rip_unfilled.gds \
    $final_dir/sitiawan_rip_feol.gds > $final_dir/fill.log 2>@1
exec klayout -n sg13g2 -zz -r $klayout_dir/tech/scripts/filler.py -rd output_file=$final_dir/sitiawan_rip.gds \
    -rd no_activ -rd no_metal $final_dir/sitiawan_rip_feol.gds > $final_dir/metal_fill.log 2>@1
file delete $final_dir/sitiawan_rip_unfilled.gds $final_dir/sitiawan_rip_feol.gds

report_design_area
