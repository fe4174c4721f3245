# ----------------------------------------------------------------------------
# Makefile : synthesis, floorplan and placement stages of the flow
# ----------------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
RTL_FILELIST ?= rtl/files.f
OPENROAD     ?= openroad -no_init -threads $(FLOW_THREADS) -exit

RTL_FILES := $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_FILELIST) 2>/dev/null | grep -v '^ *[-+]')

SYNTH_DB     := $(FLOW_BUILD)/synth/sitiawan_rip.odb
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/sitiawan_rip.odb
PLACE_DB     := $(FLOW_BUILD)/place/sitiawan_rip.odb
SCAN_DB      := $(FLOW_BUILD)/scan/sitiawan_rip.odb
SPARES_DB    := $(FLOW_BUILD)/spares/sitiawan_rip.odb
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sitiawan_rip/base

SDC_FILES    := constraints/sitiawan_rip_func.sdc constraints/sitiawan_rip_shift.sdc

.PHONY: synth floorplan place scan spares check-place check-floorplan clean-flow FORCE

synth:     $(SYNTH_DB)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB) check-place
scan:      $(SCAN_DB)
spares:    $(SPARES_DB)

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of its inputs changes, not their dates: the
# stamp holds their hashes and is rewritten only when one of them differs.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILELIST) $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/report_synth.tcl \
	    $(FLOW_DIR)/settings.tcl constraints/sitiawan_rip_func.sdc)

$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_DB) FORCE
	$(call content_stamp,$(SYNTH_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl)

$(FLOW_BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(FLOORPLAN_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES))

$(FLOW_BUILD)/scan/inputs.sha256: $(PLACE_DB) FORCE
	$(call content_stamp,$(PLACE_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan.tcl)

$(FLOW_BUILD)/spares/inputs.sha256: $(SCAN_DB) FORCE
	$(call content_stamp,$(SCAN_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES))

# ============================================================================
# Synthesis (ORFS)
# ============================================================================

# ORFS judges its own steps by date, so its work area is cleared first.
$(SYNTH_DB): $(FLOW_BUILD)/synth/inputs.sha256
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	    RTL_FILELIST=$(abspath $(RTL_FILELIST)) WORK_HOME=$(abspath $(ORFS_WORK)) \
	    NUM_CORES=$(FLOW_THREADS) synth > $(FLOW_BUILD)/synth/orfs.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/synth/orfs.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/sitiawan_rip.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/sitiawan_rip/base/synth_stat.txt $(FLOW_BUILD)/synth/
	cp $(ORFS_RESULTS)/1_synth.odb $@.new
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(FLOW_DIR)/report_synth.tcl > $(FLOW_BUILD)/synth/report.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/synth/report.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# ============================================================================
# Floorplan, pads, macros, scan cells and grid
# ============================================================================

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(FLOW_BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/floorplan/floorplan.log; exit 1; }

# ============================================================================
# Placement
# ============================================================================

$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha256
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(FLOW_DIR)/place.tcl \
	    > $(FLOW_BUILD)/place/place.log 2>&1 || { tail -40 $(FLOW_BUILD)/place/place.log; exit 1; }
	cat $(FLOW_BUILD)/place/timing.rpt

# ============================================================================
# Scan chains
# ============================================================================

$(SCAN_DB): $(FLOW_BUILD)/scan/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(FLOW_DIR)/scan.tcl > $(FLOW_BUILD)/scan/scan.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/scan/scan.log; exit 1; }
	cat $(FLOW_BUILD)/scan/chains.rpt

# ============================================================================
# Spare cells
# ============================================================================

$(SPARES_DB): $(FLOW_BUILD)/spares/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(FLOW_DIR)/spares.tcl > $(FLOW_BUILD)/spares/spares.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/spares/spares.log; rm -f $@; exit 1; }
	head -5 $(FLOW_BUILD)/spares/spares.rpt

# ============================================================================
# Checks
# ============================================================================

# Unconstrained endpoints, unmatched constraints, illegal macros and
# unconnected supplies, in every mode.
check-place: $(PLACE_DB)
	@for mode in func shift; do \
	    FLOW_BUILD=$(FLOW_BUILD) CHECK_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/check_place.tcl \
	        > $(FLOW_BUILD)/place/check_$$mode.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE)' $(FLOW_BUILD)/place/check_$$mode.log || tail -20 $(FLOW_BUILD)/place/check_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(PLACE_DB)
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)
