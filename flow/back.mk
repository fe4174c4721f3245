# ----------------------------------------------------------------------------
# back.mk : clock tree, routing and GDS stages of the flow
# ----------------------------------------------------------------------------

BACK_THREADS  := 10
BACK_OPENROAD := openroad -no_init -threads $(BACK_THREADS) -exit

SCAN_DB   ?= $(FLOW_BUILD)/scan/sitiawan_rip.odb
CTS_DB    := $(FLOW_BUILD)/cts/sitiawan_rip.odb
ROUTE_DB  := $(FLOW_BUILD)/route/sitiawan_rip.odb
FINAL_DB  := $(FLOW_BUILD)/final/sitiawan_rip.odb
FINAL_GDS := $(FLOW_BUILD)/final/sitiawan_rip.gds

.PHONY: cts route gds check-clocks

cts:   $(CTS_DB)
route: $(ROUTE_DB)
gds:   $(FINAL_GDS)

# ============================================================================
# Content stamps
# ============================================================================

$(FLOW_BUILD)/cts/inputs.sha256: $(SCAN_DB) FORCE
	$(call content_stamp,$(SCAN_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/cts.tcl $(SDC_FILES))

$(FLOW_BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call content_stamp,$(CTS_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/route.tcl $(SDC_FILES))

$(FLOW_BUILD)/final/inputs.sha256: $(ROUTE_DB) FORCE
	$(call content_stamp,$(ROUTE_DB) $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/finish.tcl)

# ============================================================================
# Clock tree and timing repair
# ============================================================================

# The main session builds the trees and repairs both corners in the
# functional mode. Scan paths are then repaired for hold on the shift
# constraints, and the head lanes are judged one corner at a time, the slow
# session sizing the delay after the divider. A failed step removes the
# database, so make runs again.
$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(BACK_OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_BUILD)/cts/cts.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/cts/cts.log; rm -f $@; exit 1; }
	for step in shift slow fast; do \
	    FLOW_BUILD=$(FLOW_BUILD) CTS_STEP=$$step $(BACK_OPENROAD) $(FLOW_DIR)/cts.tcl \
	        > $(FLOW_BUILD)/cts/cts_$$step.log 2>&1 \
	        || { tail -40 $(FLOW_BUILD)/cts/cts_$$step.log; rm -f $@; exit 1; }; \
	done
	grep -h '^Head lanes' $(FLOW_BUILD)/cts/forwarded_slow.rpt $(FLOW_BUILD)/cts/forwarded_fast.rpt

# ============================================================================
# Routing
# ============================================================================

$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(BACK_OPENROAD) $(FLOW_DIR)/route.tcl > $(FLOW_BUILD)/route/route.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/route/route.log; rm -f $@; exit 1; }
	cat $(FLOW_BUILD)/route/summary.rpt

# ============================================================================
# Filler cells, seal ring and GDS
# ============================================================================

$(FINAL_DB) $(FINAL_GDS) &: $(FLOW_BUILD)/final/inputs.sha256
	FLOW_BUILD=$(FLOW_BUILD) $(BACK_OPENROAD) $(FLOW_DIR)/finish.tcl > $(FLOW_BUILD)/final/finish.log 2>&1 \
	    || { tail -40 $(FLOW_BUILD)/final/finish.log; rm -f $(FINAL_DB) $(FINAL_GDS); exit 1; }

# ============================================================================
# Clock checks
# ============================================================================

# Insertion, skew, clock slew and hold-buffer area at every corner and mode;
# writes the clock plan beside the final database.
check-clocks: $(FINAL_DB)
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit scripts/check_clocks.tcl
