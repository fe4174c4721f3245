# ----------------------------------------------------------------------------
# wire_rc.tcl : wire and layer RC for the estimates
# ----------------------------------------------------------------------------

source $kit_root/setRC.tcl

# Signal wires at placement, set from scripts/wire_rc_compare.tcl on the
# extracted routes of run 006: the kit's values read long nets 8% light in
# capacitance on average and their wire delay 23% or more heavy (the routes
# take the upper layers), so capacitance is raised 8% and resistance cut 25%.
set_wire_rc -signal -resistance 1.5544E-03 -capacitance 1.8692E-04
