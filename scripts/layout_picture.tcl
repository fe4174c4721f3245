# ----------------------------------------------------------------------------
# layout_picture.tcl : picture of the routed chip for the README
# ----------------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$project_root/build/flow/final/sitiawan_rip.odb"}]
set picture  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_root/doc/images/sitiawan_rip_routed.png"}]
if {![file exists $database]} {
    puts "picture: FAIL, $database not found"
    exit 1
}
read_db $database

# The supply grid on the top metals and the fill cells would hide the
# signal wiring, so they are left out.
set hidden {}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2 Metal1 Via1} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$hidden -display_option {{Instances/Physical/Fill cell} false} $picture
puts "picture: $picture"
