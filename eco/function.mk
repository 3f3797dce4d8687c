# RELEASE 1.2 FUNCTION
# eco/design.json and the patched testbench name build/parity/src from the project root, so
# the copies stay there whatever BUILD is.
PARITY_SRC := $(CURDIR)/build/parity/src
PARITY_BENCH := $(BUILD)/parity/bench
PARITY_CONFIG := signoff/manus_ra_parity.toml
PARITY_PATCHES := eco/parity_rtl.patch eco/parity_model.patch eco/parity_tb.patch
PARITY_SOURCES := rtl/ra_egress.sv tb/manus_ra_tb.sv model/ra_model.py model/test_model.py model/make_cases.py
PARITY_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: parity-src parity-cases parity-model-test parity-bench parity-bench-signoff

# PATCHED COPIES
# Every patch must apply without fuzz to a fresh copy of the release 1.1 files.
parity-src: $(PARITY_SRC)/patched.stamp

$(PARITY_SRC)/patched.stamp: $(PARITY_SOURCES) $(PARITY_PATCHES)
	rm -rf $(PARITY_SRC)
	mkdir -p $(PARITY_SRC)
	cp --parents $(PARITY_SOURCES) $(PARITY_SRC)/
	for patch in $(PARITY_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(PARITY_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# CASES AND MODEL TESTS
# The recipes of tb/bench.mk run inside the copy, where they find the patched model.
parity-cases: $(PARITY_SRC)/cases.stamp

$(PARITY_SRC)/cases.stamp: $(PARITY_SRC)/patched.stamp
	$(MAKE) --no-print-directory -C $(PARITY_SRC) -f $(CURDIR)/tb/bench.mk cases
	touch $@

parity-model-test: $(PARITY_SRC)/patched.stamp
	$(MAKE) --no-print-directory -C $(PARITY_SRC) -f $(CURDIR)/tb/bench.mk model-test

# BENCH
parity-bench: $(PARITY_SRC)/cases.stamp
	mkdir -p $(PARITY_BENCH)
	verilator $(BENCH_FLAGS) -j $(JOBS) -Mdir $(PARITY_BENCH)/obj $(BENCH_MODELS) $(PARITY_RTL) \
		$(PARITY_SRC)/tb/manus_ra_tb.sv > $(PARITY_BENCH)/build.log 2>&1 || { tail -30 $(PARITY_BENCH)/build.log; exit 1; }
	status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(PARITY_BENCH)/$${run//[+=,]/_}.log; \
		$(PARITY_BENCH)/obj/Vmanus_ra_tb $${run//,/ } +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		echo "$${run//,/ }: $${last:-no verdict (see $$log)}"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# SIGN-OFF OF THE PATCHED RTL
parity-bench-signoff: $(PARITY_SRC)/cases.stamp
	signoff run $(PARITY_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/parity_bench
