# ----------------------------------------------------------------------------
# layer_rc.tcl : layer RC for the global-route estimate
# ----------------------------------------------------------------------------

# Timed over the global routes of run 006 (scripts/wire_rc_compare.tcl), the
# kit's layer values read the wire delay of long logic nets 23 to 31% heavy
# against the extracted routes, with their capacitance within 7%. The
# resistance of Metal2 to Metal5 is cut 27%, which brings those nets within
# 7% and the worst setup slack within 30 ps of the extracted one. SRAM
# outputs and head lanes stay 25 to 50% heavy.
set layer_c_scale 1.0
set layer_r_scale 0.73

set channel [open $kit_root/setRC.tcl]
set kit_rc [read $channel]
close $channel
foreach {- layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $kit_rc] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $layer_r_scale}] \
        -capacitance [expr {$capacitance * $layer_c_scale}]
}
