# BENCH
SHELL := /bin/bash
PYTHON ?= python3
BENCH_BUILD ?= /var/cache/manus-ra/bench
BENCH_PERIOD_NS ?= 8.333
BENCH_SPARES ?= 24
BENCH_RUNS := \
	+test=workload \
	+test=shift \
	+test=reset_traffic,+seed=3 \
	+test=reset_handshake \
	+test=collide \
	+test=hidden \
	+test=notice \
	+test=latency \
	+test=dies \
	+test=queue \
	+test=random,+seed=7 \
	+test=apb

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v

# The kit's models have no timescale of their own and trip lint, so these flags only relax
# warnings and set the default unit.
BENCH_FLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--timescale 1ns/1ps +define+FUNCTIONAL --top-module manus_ra_tb

.PHONY: bench cases cases-check model-test

bench:
	mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_BUILD)/obj $(BENCH_MODELS) $(BENCH_RTL) tb/manus_ra_tb.sv \
		> $(BENCH_BUILD)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }
	status=0; \
	for run in $(BENCH_RUNS); do \
		args="$${run//,/ }"; \
		$(BENCH_BUILD)/obj/Vmanus_ra_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$${run//[+=,]/_}.log 2>&1; \
		last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$${run//[+=,]/_}.log | tail -1); \
		echo "$$args: $${last:-no verdict (see $(BENCH_BUILD)/$${run//[+=,]/_}.log)}"; \
		case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

cases:
	$(PYTHON) model/make_cases.py --spares $(BENCH_SPARES) --out tests/cases

cases-check:
	rm -rf $(BENCH_BUILD)/cases
	mkdir -p $(BENCH_BUILD)/cases
	$(PYTHON) model/make_cases.py --spares $(BENCH_SPARES) --out $(BENCH_BUILD)/cases
	diff -r $(BENCH_BUILD)/cases tests/cases

model-test:
	cd model && $(PYTHON) -m pytest -q .
