# Manus-RA build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD ?= $(CURDIR)/build
BENCH_BUILD ?= $(BUILD)/bench
JOBS ?= 8
SIGNOFF_CONFIG := signoff/manus_ra.toml
PYTHON ?= python3

.PHONY: all test ci lock design-check bench-signoff mutants model-test cases-check early check-floorplan signoff views clean

all: place

include tb/bench.mk
include flow/flow.mk

# CI
test: ci

ci: model-test cases-check xcheck bench-signoff place check-floorplan shift-sim-place early

lock:
	signoff lock

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(JOBS) --out $(BUILD)/signoff/early

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

# SIGN-OFF
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*
