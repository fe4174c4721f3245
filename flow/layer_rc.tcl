# ----------------------------------------------------------------------------
# layer_rc.tcl : layer RC for the global-route estimate
# ----------------------------------------------------------------------------

# Capacitance per um, from the slow-corner extraction of run 014's routed
# database (kit rules, 12% up). The kit's Metal5 value of 0.086 fF/um holds
# for a wire without neighbours, but the long nets that global routing puts
# on Metal4 and Metal5 run side by side at 0.12 to 0.26 fF/um, and weak
# drivers on them lost up to 2.9 ns of setup from global to detailed route.
# Metal2 and Metal3 take the fit over all nets; Metal4 and Metal5 take a
# value that three long nets in four stay under.
set layer_capacitance {
    Metal2  1.45E-04
    Metal3  1.69E-04
    Metal4  1.70E-04
    Metal5  2.10E-04
}

# Timed over the global routes of run 006 (scripts/wire_rc_compare.tcl), the
# kit's resistance read the wire delay of long logic nets 23 to 31% heavy
# against the extracted routes, so it is cut 27%.
set layer_r_scale 0.73

set channel [open $kit_root/setRC.tcl]
set kit_rc [read $channel]
close $channel
foreach {- layer resistance} [regexp -all -inline -line \
        {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+)} $kit_rc] {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $layer_r_scale}] \
        -capacitance [dict get $layer_capacitance $layer]
}
