# Manus-RA build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD ?= $(CURDIR)/build
BENCH_BUILD ?= $(BUILD)/bench
JOBS ?= 8
SIGNOFF_CONFIG := signoff/manus_ra.toml
PYTHON ?= python3

.PHONY: all test ci lock bench-signoff early check-floorplan signoff clock-report hold-report views clean \
	antenna-gds antenna-report-test

all: place

include tb/bench.mk
include tb/egress.mk
include tb/fetch_reset.mk
include tests/resets/resets.mk
include flow/flow.mk

# CI
test: ci

ci: model-test antenna-report-test cases-check egress-bench broken-rtl fetch-reset xcheck reset-data bench-signoff place check-floorplan result-slack-place shift-sim-place early

lock:
	signoff lock

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(JOBS) --out $(BUILD)/signoff/early

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

# SIGN-OFF
# Every check on the functional workload, then the shift workload's power and IR (random scan
# data with the four groups' staggered clocks), then the project's own checks and the hand-off
# views. It fails if any of them fails, and runs them all.
signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/full || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D workload=shift -D power_mode=shift --only power,ir -j $(JOBS) \
	  --out $(BUILD)/signoff/shift || status=1; \
	$(MAKE) --no-print-directory shift-sim xcheck-final result-slack clock-report hold-report antenna-gds views \
	  || status=1; \
	exit $$status

# Each corner reads the ECO stage's last extraction, with the corner's wire capacitance.
clock-report: $(FINAL_RESULTS)/6_final.odb
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_SPEF=$(FINAL_RESULTS)/eco_after_$${corner}.spef \
	    MANUS_CORNER=$$corner MANUS_MODE=$$mode openroad -exit -no_init flow/clock_report.tcl \
	      > $(BUILD)/clock_report_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|clock report|gates|latency|parasitics)' $(BUILD)/clock_report_$${mode}_$${corner}.log; \
	  done; \
	done; \
	exit $$status

# Hold by path class and the worst endpoints, one session per mode and corner.
hold-report: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(BUILD)
	status=0; \
	for run in shift:slow shift:fast func:fast func:slow capture:fast capture:slow; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_SPEF=$(FINAL_RESULTS)/eco_after_$${corner}.spef \
	  MANUS_CORNER=$$corner MANUS_MODE=$$mode openroad -exit -no_init flow/hold_report.tcl \
	    > $(BUILD)/hold_report_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|class|rank|worst|hold report|parasitics)' $(BUILD)/hold_report_$${mode}_$${corner}.log; \
	done; \
	exit $$status

# ANTENNAS ON THE GDS
# signoff's antenna check runs check_antennas, which sees of an SRAM only the values in its LEF.
# This check runs the kit's antenna deck on the final GDS, the SRAMs' own wires and gates included,
# with a driver or diode counted only from the metal that joins it (tests/antenna/strict_deck.sh
# makes that deck from the kit's at run time). It fails on any marker.
ANTENNA_BUILD = $(BUILD)/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS = 8
antenna-gds: $(FINAL_RESULTS)/6_final.odb
	rm -rf $(ANTENNA_BUILD)
	mkdir -p $(ANTENNA_BUILD)
	tests/antenna/strict_deck.sh $(ANTENNA_DECKS) > $(ANTENNA_BUILD)/strict.drc
	MANUS_DB=$< MANUS_BOXES=$(ANTENNA_BUILD)/instances.txt openroad -exit -no_init tests/antenna/instance_boxes.tcl \
	  > $(ANTENNA_BUILD)/instances.log 2>&1
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(FINAL_RESULTS)/6_final.gds -rd topcell=manus_ra \
	  -rd report=$(ANTENNA_BUILD)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BUILD)/klayout.log 2>&1
	$(PYTHON) tests/antenna/antenna_report.py $(ANTENNA_BUILD)/antenna.lyrdb --cells $(ANTENNA_BUILD)/instances.txt \
	  > $(ANTENNA_BUILD)/report.txt; status=$$?; grep -v '^category' $(ANTENNA_BUILD)/report.txt; exit $$status

antenna-report-test:
	$(PYTHON) -m pytest -q tests/antenna

# HAND-OFF VIEWS
views: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/views/logs
	cp $(FINAL_RESULTS)/6_final.gds $(BUILD)/views/manus_ra.gds
	cp $(FINAL_RESULTS)/6_final.v $(BUILD)/views/manus_ra.v
	cp constraints/manus_ra_func.sdc constraints/manus_ra_shift.sdc constraints/manus_ra_capture.sdc $(BUILD)/views/
	$(PYTHON) flow/scan_chains.py $(BUILD)/views/manus_ra.v --out $(BUILD)/views/manus_ra.chains $(SPARES_USED)
	openroad -python -exit flow/spare_inventory.py --odb $< --out $(BUILD)/views/manus_ra.spares $(SPARES_USED)
	MANUS_DB=$< MANUS_VIEWS=$(BUILD)/views openroad -exit -no_init flow/write_spef.tcl > $(BUILD)/views/logs/spef.log 2>&1
	status=0; pids=""; \
	for corner in slow typ fast; do \
	  MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_VIEWS=$(BUILD)/views MANUS_CORNER=$$corner \
	    openroad -exit -no_init flow/write_views.tcl > $(BUILD)/views/logs/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^LEF:' $(BUILD)/views/logs/typ.log; \
	exit $$status
	for run in slow:1.08 typ:1.20 fast:1.32; do \
	  corner=$${run%:*}; \
	  $(PYTHON) flow/liberty_supply.py $(BUILD)/views/logs/manus_ra_$${corner}_sta.lib --supply $${run#*:} \
	    --out $(BUILD)/views/manus_ra_$$corner.lib || exit 1; \
	done
	status=0; \
	for mode in func shift capture; do \
	  pids=""; \
	  for corner in slow typ fast; do \
	    MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_VIEWS=$(BUILD)/views MANUS_CORNER=$$corner MANUS_MODE=$$mode \
	      openroad -exit -no_init flow/write_sdc.tcl > $(BUILD)/views/logs/sdc_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	exit $$status
	$(PYTHON) tests/views/readback.py --views $(BUILD)/views --db $<

clean:
	rm -rf $(BUILD)/*
