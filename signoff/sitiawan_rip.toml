# ----------------------------------------------------------------------------
# sitiawan_rip.toml : sign-off configuration of the chip
# ----------------------------------------------------------------------------
include = "signoff/sitiawan_rip.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/sitiawan_rip.v"
odb   = "build/flow/final/sitiawan_rip.odb"
gds   = "build/flow/final/sitiawan_rip.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's, with the I/O library for the pad ring
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sitiawan_rip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sitiawan_rip_shift.sdc"]

# ----------------------------------------------------------------------------
# Kit macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
