# ----------------------------------------------------------------------------
# Makefile : build, check and sign off Sitiawan-RIP
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
CONFIG  := signoff/sitiawan_rip.toml
SIGNOFF := signoff run $(CONFIG)

export FLOW_HOME  ?= /opt/orfs/flow
export PDK_ROOT   ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: own-checks own-checks-beside
.PHONY: all ci flow-ci function-ci check-chains scan-shift density-map final-checks lint cases check-cases model-test function early reset-x arm-race clock-stall tm2-spacing signoff clean picture power-windows scan-shift-final check-chains-final

all: place

# ----------------------------------------------------------------------------
# Reference model and generated vectors
# ----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases_check && mkdir -p build/cases_check
	python3 model/gen_cases.py --out build/cases_check
	diff -r -q tests/cases build/cases_check

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --top-module sitiawan_rip -f rtl/files.f -y build/lint_models 2>&1 | tee build/lint.log

# ----------------------------------------------------------------------------
# Sign-off groups and own checks
# ----------------------------------------------------------------------------
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

early: build/flow/scan/sitiawan_rip.odb
	$(SIGNOFF) --early build/flow/scan/sitiawan_rip.odb --out build/signoff/early

reset-x:
	bash scripts/reset_x.sh

# SPI write racing the arming after reset, on a gate netlist with random delays
arm-race:
	bash scripts/arm_race.sh

clock-stall:
	bash scripts/clock_stall.sh

tm2-spacing: build/flow/place/sitiawan_rip.odb
	openroad -python -exit scripts/check_tm2_spacing.py build/flow/place/sitiawan_rip.odb

-include flow/Makefile
-include flow/back.mk

check-chains: build/flow/scan/sitiawan_rip.odb
	PLACE_DB=build/flow/scan/sitiawan_rip.odb FLOW_BUILD=build/flow openroad -no_init -exit scripts/check_floorplan.tcl

density-map: build/flow/scan/sitiawan_rip.odb
	openroad -python -exit scripts/density_map.py build/flow/scan/sitiawan_rip.odb

scan-shift: build/flow/scan/sitiawan_rip.odb
	bash scripts/scan_shift.sh

# Testbench ID read on the synthesised and final netlists
.PHONY: netlist-id netlist-id-final
netlist-id: build/flow/synth/sitiawan_rip.odb
	bash scripts/netlist_id.sh build/flow/synth/sitiawan_rip.v

# ----------------------------------------------------------------------------
# Continuous integration: the function checks run beside the flow
# ----------------------------------------------------------------------------
flow-ci: place check-floorplan tm2-spacing scan check-chains early scan-shift netlist-id

# Bench, coverage and mutants
function-ci:
	$(MAKE) --no-print-directory function

ci: model-test check-cases reset-x arm-race clock-stall
	$(MAKE) --no-print-directory -j2 --output-sync=target function-ci flow-ci

# ----------------------------------------------------------------------------
# Sign-off: the whole flow, the command and the project's own scripts
# ----------------------------------------------------------------------------
final-checks: build/flow/final/sitiawan_rip.odb
	openroad -python -exit scripts/check_tm2_spacing.py build/flow/final/sitiawan_rip.odb
	openroad -python -exit scripts/check_em.py

scan-shift-final: build/flow/final/sitiawan_rip.odb
	bash scripts/scan_shift.sh build/flow/final/sitiawan_rip.odb

netlist-id-final: build/flow/final/sitiawan_rip.odb
	bash scripts/netlist_id.sh build/flow/final/sitiawan_rip.v

# The README's picture, from the final database, reduced to 64 colours
picture: build/flow/final/sitiawan_rip.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DB=build/flow/final/sitiawan_rip.odb PICTURE=build/picture.png openroad -no_init -exit scripts/layout_picture.tcl
	convert build/picture.png -colors 64 PNG8:doc/images/sitiawan_rip_routed.png

power-windows: build/flow/final/sitiawan_rip.odb
	bash scripts/power_windows.sh

check-chains-final: build/flow/final/sitiawan_rip.odb
	PLACE_DB=build/flow/final/sitiawan_rip.odb FLOW_BUILD=build/flow openroad -no_init -exit scripts/check_floorplan.tcl

# Spare modules on the spares stage's database and on the final one
.PHONY: check-spares check-spares-final
check-spares: $(FLOW_BUILD)/spares/sitiawan_rip.odb
	SPARES_STAGE=spares FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit scripts/check_spares.tcl

check-spares-final: $(FLOW_BUILD)/final/sitiawan_rip.odb
	SPARES_STAGE=final FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit scripts/check_spares.tcl

# The stricter antenna deck on the final GDS, about two hours
.PHONY: antenna-strict
antenna-strict: build/flow/final/sitiawan_rip.gds
	bash scripts/antenna_strict.sh build/antenna build/flow/final/sitiawan_rip.gds

# Pad list, checked against the board order, from the final database of
# the design. PAD_RUN names the run that built it and has no default.
.PHONY: pad-list
pad-list: build/flow/final/sitiawan_rip.odb
	@[ -n "$(PAD_RUN)" ] || { echo "PAD_RUN must name the run that built the final database"; exit 1; }
	PAD_DB=build/flow/final/sitiawan_rip.odb PAD_RUN=$(PAD_RUN) PAD_LIST=doc/pad_list.rst \
	    openroad -no_init -exit scripts/pad_list.tcl

# The sign-off of the design: the flow to the GDS and views, then the
# command in the background (its output in build/signoff.log, printed at its
# end) with the own scripts beside it. The current-density and TM2 spacing
# checks (final-checks) wait for its end, since the first reads its IR
# results. Every own script runs even if one fails; the exit is 1 if any
# failed or the command did not pass.
.PHONY: stage-sums
signoff: gds views
	status=0; \
	$(SIGNOFF) -j $(THREADS) > build/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory -k own-checks-beside || status=1; \
	wait $$signoff_pid || status=1; \
	cat build/signoff.log; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	$(MAKE) --no-print-directory stage-sums || status=1; \
	exit $$status

own-checks: own-checks-beside
	$(MAKE) --no-print-directory final-checks

own-checks-beside:
	$(MAKE) --no-print-directory -k reset-x arm-race clock-stall check-floorplan scan-shift-final \
	    check-chains-final check-spares check-spares-final check-clocks check-views power-windows \
	    netlist-id netlist-id-final

# MD5 sums of every stage database, for the run record
stage-sums:
	md5sum build/flow/*/sitiawan_rip.odb | tee build/stage_sums.txt

clean:
	rm -rf build/*
