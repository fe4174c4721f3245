# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for sitiawan_rip
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_ROOT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_ROOT     := $(FLOW_HOME)/platforms/ihp-sg13g2

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = sitiawan_rip
export DESIGN_NICKNAME = sitiawan_rip

# One path a line, relative to the project root; comments and options skipped.
RTL_FILELIST ?= $(PROJECT_ROOT)/rtl/files.f
RTL_LINES    := $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_FILELIST) | grep -v '^ *[-+]' | tr -s ' \t' '\n\n')
export VERILOG_FILES = $(foreach file,$(RTL_LINES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE               = $(PROJECT_ROOT)/constraints/sitiawan_rip_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# ============================================================================
# Views the platform lacks
# ============================================================================

# Every SRAM view comes from the kit's SRAM library: the platform lacks the
# 256x32 macros, and its copies of the larger ones give the data outputs a
# max_capacitance of 6.4e-14 pF (a unit slip), which stops the resizer. The
# LEFs of both are the same. The pads ship with the platform.
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS = $(KIT_ROOT)/lef/sg13g2_io.lef \
                         $(KIT_ROOT)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lef/$(m).lef)

export ADDITIONAL_SLOW_LIBS = $(KIT_ROOT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(KIT_ROOT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(KIT_ROOT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(KIT_ROOT)/gds/sg13g2_io.gds \
                              $(KIT_ROOT)/gds/bondpad_70x70.gds \
                              $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/gds/$(m).gds)

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis maps against the slow corner, where the design is signed off.
export LIB_FILES = $(KIT_ROOT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ABC otherwise takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# The area script maps for delay and gave the faster netlist on this kit.
export ABC_AREA = 1

# Units keep their module names so that cells, constraints and floorplan
# regions can be found by hierarchy.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Buffers from ABC are dropped at the floorplan, where the placer and the
# repair steps size the nets against real wire loads.
export REMOVE_ABC_BUFFERS = 1
