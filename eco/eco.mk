# ----------------------------------------------------------------------------
# eco.mk : release 1.1, the FRAME_DONE change by ECO
# ----------------------------------------------------------------------------

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_CONFIG  := signoff/sitiawan_rip_eco.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)

.PHONY: eco-source eco-synth eco-function eco-model-test eco-change eco-fix eco-final eco-views eco-signoff \
        eco-checks eco-reset-x eco-floorplan eco-scan-shift eco-clocks eco-check-views eco-final-checks eco-power-windows

# ============================================================================
# Patched copy of the RTL, bench and model
# ============================================================================

# The copy is made afresh and then synchronised by content, so that files
# which the patches leave alone keep their dates and stamps.
eco-source:
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb model $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do [ -s $$patch ] || continue; patch -s -p1 -d $(ECO_SOURCE).new < $$patch; done
	python3 eco/source_paths.py $(ECO_SOURCE).new $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# ============================================================================
# Synthesis of the patched copy with release 1.0's settings
# ============================================================================

eco-synth: eco-source
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) RTL_FILELIST=$(ECO_SOURCE)/rtl/files.f \
	    $(ECO_BUILD)/synth/sitiawan_rip.odb

# Bench, coverage and mutants of the patched design, and its model's tests
eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(ECO_BUILD)/signoff/function

eco-model-test: eco-source
	python3 -m unittest discover -s $(ECO_SOURCE)/model -p 'test_*.py'

# ============================================================================
# The change on release 1.0's routed database
# ============================================================================

ECO_THREADS  := 10
ECO_OPENROAD := openroad -no_init -threads $(ECO_THREADS) -exit
CHANGE_DB    := $(ECO_BUILD)/change/sitiawan_rip.odb
STDCELL_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_BUILD)/change/inputs.sha256: $(FINAL_DB) eco-synth FORCE
	$(call content_stamp,$(FINAL_DB) $(FLOW_BUILD)/eco/fix_slow.spef $(SYNTH_DB) $(ECO_BUILD)/synth/sitiawan_rip.v \
	    eco/cones.py eco/change.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES))

$(CHANGE_DB): $(ECO_BUILD)/change/inputs.sha256
	rm -f $@
	python3 eco/cones.py $(FLOW_BUILD)/synth/sitiawan_rip.v $(ECO_BUILD)/synth/sitiawan_rip.v spi_regs \
	    $(STDCELL_LIB) $(ECO_BUILD)/change/patch.tcl $(ECO_BUILD)/change/cones.rpt
	FLOW_BUILD=$(ECO_BUILD) $(ECO_OPENROAD) eco/change.tcl > $(ECO_BUILD)/change/change.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/change/change.log; rm -f $@; exit 1; }
	cat $(ECO_BUILD)/change/change.rpt

eco-change: $(CHANGE_DB)

# ============================================================================
# Extraction and judgement, by release 1.0's ECO steps
# ============================================================================

# Each step reads and writes under $(ECO_BUILD)/eco: the SPEF of a stage at
# both corners, then every mode at both corners and the SRAM clock leads.
define eco_judge
	for step in extract judge lead-slow lead-fast; do \
	    FLOW_BUILD=$(ECO_BUILD) ECO_STEP=$$step ECO_STAGE=$(1) $(ECO_OPENROAD) $(FLOW_DIR)/eco.tcl \
	        > $(ECO_BUILD)/eco/$${step}_$(1).log 2>&1 \
	        || { tail -40 $(ECO_BUILD)/eco/$${step}_$(1).log; exit 1; }; \
	done
endef

$(ECO_BUILD)/eco/judge_change.rpt: $(CHANGE_DB)
	mkdir -p $(@D)
	$(call eco_judge,change)
	cat $@

# ============================================================================
# Fix steps that the change needs
# ============================================================================

ECO_FIX_DB := $(ECO_BUILD)/fix/sitiawan_rip.odb

$(ECO_BUILD)/fix/inputs.sha256: $(ECO_BUILD)/eco/judge_change.rpt FORCE
	$(call content_stamp,$(CHANGE_DB) $(ECO_BUILD)/change/change.rpt $(ECO_BUILD)/eco/change_slow.spef \
	    $(ECO_BUILD)/eco/change_fast.spef eco/fix.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES))

$(ECO_FIX_DB): $(ECO_BUILD)/fix/inputs.sha256
	rm -f $@
	FLOW_BUILD=$(ECO_BUILD) $(ECO_OPENROAD) eco/fix.tcl > $(ECO_BUILD)/fix/fix.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/fix/fix.log; rm -f $@; exit 1; }
	$(call eco_judge,fix) || { rm -f $@; exit 1; }
	cat $(ECO_BUILD)/fix/summary.rpt $(ECO_BUILD)/eco/judge_fix.rpt

eco-fix: $(ECO_FIX_DB)

# ============================================================================
# Fill, GDS and hand-off views, by release 1.0's finishing rules
# ============================================================================

# The same rules as release 1.0's, on the ECO's build folder. The fix
# database is taken as made, so that make does not look for release 1.0's
# stages in that folder.
ECO_FINAL_DB := $(ECO_BUILD)/final/sitiawan_rip.odb
ECO_MAKE     := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) -o $(ECO_FIX_DB)

eco-final: $(ECO_FIX_DB)
	$(ECO_MAKE) $(ECO_BUILD)/final/sitiawan_rip.gds

eco-views: eco-final
	$(ECO_MAKE) views

# ============================================================================
# Sign-off of release 1.1 and the project's own checks on it
# ============================================================================

# The command first, since the current density check reads its IR results.
eco-signoff: eco-views
	status=0; $(ECO_SIGNOFF) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

eco-checks:
	$(MAKE) --no-print-directory -k eco-reset-x eco-floorplan eco-scan-shift eco-clocks \
	    eco-check-views eco-final-checks eco-power-windows

eco-reset-x: eco-source
	bash scripts/reset_x.sh $(ECO_SOURCE)/rtl

# Floorplan and scan chains on the ECO's final database
eco-floorplan:
	PLACE_DB=$(ECO_FINAL_DB) FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) scripts/check_floorplan.tcl

eco-scan-shift:
	bash scripts/scan_shift.sh $(ECO_FINAL_DB) $(ECO_BUILD)/change/chains.rpt

eco-clocks:
	FLOW_BUILD=$(ECO_BUILD) openroad -no_init -exit scripts/check_clocks.tcl

eco-check-views:
	$(ECO_MAKE) -o $(ECO_FINAL_DB) check-views

eco-final-checks:
	openroad -python -exit scripts/check_tm2_spacing.py $(ECO_FINAL_DB)
	openroad -python -exit scripts/check_em.py --odb $(ECO_FINAL_DB) build/signoff/sitiawan_rip_eco/ir/*.current.csv

eco-power-windows: eco-source
	NETLIST=$(ECO_BUILD)/final/sitiawan_rip.v DATABASE=$(ECO_FINAL_DB) VIEWS_DIR=$(ECO_BUILD)/views \
	    BENCH_DIR=$(ECO_SOURCE)/tb OUT=$(ECO_BUILD)/power_windows bash scripts/power_windows.sh
