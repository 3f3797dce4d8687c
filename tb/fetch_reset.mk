# FETCH RESET BENCH
FETCH_RESET_BUILD ?= $(BENCH_BUILD)/fetch_reset
FETCH_RESET_RTL_DIR ?= rtl
FETCH_RESET_TIMEOUT ?= 170
FETCH_RESET_RTL = $(patsubst rtl/%,$(FETCH_RESET_RTL_DIR)/%,$(BENCH_RTL))
FETCH_RESET_FLAGS = $(filter-out -j 0 --top-module manus_ra_tb,$(BENCH_FLAGS)) -j 4 --top-module fetch_reset_tb

.PHONY: fetch-reset fetch-reset-cases

fetch-reset-cases:
	$(PYTHON) model/make_fetch_reset.py --spares $(BENCH_SPARES) --out tests/fetch_reset

# The committed dies must be what the model gives today, so they are made again and compared first
fetch-reset:
	rm -rf $(FETCH_RESET_BUILD)
	mkdir -p $(FETCH_RESET_BUILD)/cases
	$(PYTHON) model/make_fetch_reset.py --spares $(BENCH_SPARES) --out $(FETCH_RESET_BUILD)/cases
	diff -r $(FETCH_RESET_BUILD)/cases tests/fetch_reset
	verilator $(FETCH_RESET_FLAGS) -Mdir $(FETCH_RESET_BUILD)/obj $(BENCH_MODELS) $(FETCH_RESET_RTL) \
		tb/fetch_reset_tb.sv > $(FETCH_RESET_BUILD)/build.log 2>&1 || { tail -30 $(FETCH_RESET_BUILD)/build.log; exit 1; }
	timeout $(FETCH_RESET_TIMEOUT) $(FETCH_RESET_BUILD)/obj/Vfetch_reset_tb +period_ns=$(BENCH_PERIOD_NS) \
		> $(FETCH_RESET_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(die start|REFETCH after|(FETCH|RELEASE) sweep|(FETCH|RELEASE|REFETCH):)' $(FETCH_RESET_BUILD)/run.log; \
	last=$$(grep -E '^FETCH RESET (PASS|FAIL)' $(FETCH_RESET_BUILD)/run.log | tail -1); \
	echo "$${last:-FETCH RESET FAIL no verdict, exit status $$status (see $(FETCH_RESET_BUILD)/run.log)}"; \
	test $$status -eq 0 && case "$$last" in "FETCH RESET PASS"*) true ;; *) false ;; esac
