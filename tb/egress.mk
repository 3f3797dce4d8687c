# EGRESS BENCH
EGRESS_BUILD ?= $(BENCH_BUILD)/egress
EGRESS_SEED ?= 1
EGRESS_SOURCES := tb/egress_ref.sv tb/egress_tb.sv

# The generated C++ is compiled at -O0, which takes seconds where the default takes minutes,
# and the runs stay short.
EGRESS_FLAGS = $(filter-out --top-module manus_ra_tb,$(BENCH_FLAGS)) --top-module egress_tb -CFLAGS -O0

# Release 1.1 RTL and release 1.2 RTL patch that tb/egress_ref.sv is made from
EGRESS_REF_RTL := 7e0382d:rtl/ra_egress.sv
EGRESS_REF_PATCH := 7389b8a:eco/parity_rtl.patch

BROKEN_PATCHES := $(sort $(wildcard tests/broken/*.patch))
BROKEN_RESULTS := $(patsubst tests/broken/%.patch,$(EGRESS_BUILD)/broken/%/result,$(BROKEN_PATCHES))
BROKEN_TOP_RUNS := queue workload
BROKEN_TIMEOUT := 600

.PHONY: egress-bench egress-ref-check broken-rtl egress-force

egress-bench:
	mkdir -p $(EGRESS_BUILD)/bench
	verilator $(EGRESS_FLAGS) -Mdir $(EGRESS_BUILD)/bench/obj rtl/ra_egress.sv $(EGRESS_SOURCES) \
		> $(EGRESS_BUILD)/bench/build.log 2>&1 || { tail -30 $(EGRESS_BUILD)/bench/build.log; exit 1; }
	timeout 120 $(EGRESS_BUILD)/bench/obj/Vegress_tb +seed=$(EGRESS_SEED) > $(EGRESS_BUILD)/bench/run.log 2>&1; \
	status=$$?; \
	grep -E '^(CASE|ERROR)' $(EGRESS_BUILD)/bench/run.log; \
	last=$$(grep -E '^EGRESS (PASS|FAIL)' $(EGRESS_BUILD)/bench/run.log | tail -1); \
	echo "$${last:-no verdict, exit status $$status (see $(EGRESS_BUILD)/bench/run.log)}"; \
	test $$status -eq 0 && test "$$last" = "EGRESS PASS"

# The reference must stay the release 1.1 queue with the release 1.2 parity patch, renamed
egress-ref-check:
	mkdir -p $(EGRESS_BUILD)/ref
	git show $(EGRESS_REF_RTL) > $(EGRESS_BUILD)/ref/ra_egress.sv
	git show $(EGRESS_REF_PATCH) | patch --fuzz=0 $(EGRESS_BUILD)/ref/ra_egress.sv
	sed -e 1d -e 's/^module ra_egress (/module ra_egress_ref (/' $(EGRESS_BUILD)/ref/ra_egress.sv \
		| diff - <(sed 1d tb/egress_ref.sv)
	@echo "tb/egress_ref.sv matches $(EGRESS_REF_RTL) with $(EGRESS_REF_PATCH)"

# BROKEN RTL
# Every patch must make the egress bench fail, and the top-level bench in at least one of its
# runs, as the sign-off's mutants are judged. A run that passes is listed beside the verdict.
# A patch that does not apply, a build that fails or a run without a verdict counts as missed.
broken-rtl: $(BROKEN_RESULTS)
	@test -n "$(BROKEN_PATCHES)" || { echo "broken-rtl: no patch in tests/broken"; exit 1; }
	@cat $(BROKEN_RESULTS)
	@missed=$$(grep -c -v -E '^[a-z0-9_]+ +[a-z]+ +caught' $(BROKEN_RESULTS) | awk -F: '{ total += $$NF } END { print total }'); \
	if [ "$$missed" -ne 0 ]; then echo "broken-rtl: FAIL, $$missed bench results without a caught fault"; exit 1; fi; \
	echo "broken-rtl: PASS, $(words $(BROKEN_PATCHES)) broken RTLs each fail the egress bench and the top bench"

$(EGRESS_BUILD)/broken/%/result: tests/broken/%.patch egress-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@if ! patch --fuzz=0 -o $(@D)/ra_egress.sv rtl/ra_egress.sv < $< > $(@D)/patch.log 2>&1; then \
	  printf '%-16s %-7s %s\n' $* egress "missed, the patch does not apply" $* top "missed, the patch does not apply" > $@; \
	  exit 0; \
	fi; \
	if verilator $(EGRESS_FLAGS) -Mdir $(@D)/egress $(@D)/ra_egress.sv $(EGRESS_SOURCES) \
	    > $(@D)/egress_build.log 2>&1; then \
	  timeout $(BROKEN_TIMEOUT) $(@D)/egress/Vegress_tb +seed=$(EGRESS_SEED) > $(@D)/egress.log 2>&1; \
	  verdict=$$(grep -E '^EGRESS (PASS|FAIL)' $(@D)/egress.log | tail -1); \
	  case "$$verdict" in "EGRESS FAIL"*) outcome=caught ;; *) outcome=missed ;; esac; \
	  printf '%-16s %-7s %s\n' $* egress "$$outcome, $${verdict:-no verdict}" > $@; \
	else \
	  printf '%-16s %-7s %s\n' $* egress "missed, the build failed" > $@; \
	fi; \
	if verilator $(BENCH_FLAGS) -CFLAGS -O0 -Mdir $(@D)/top $(BENCH_MODELS) \
	    $(patsubst rtl/ra_egress.sv,$(@D)/ra_egress.sv,$(BENCH_RTL)) tb/manus_ra_tb.sv \
	    > $(@D)/top_build.log 2>&1; then \
	  outcome=missed; runs=""; \
	  for run in $(BROKEN_TOP_RUNS); do \
	    timeout $(BROKEN_TIMEOUT) $(@D)/top/Vmanus_ra_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	      > $(@D)/top_$$run.log 2>&1; \
	    if grep -q -E '^BENCH FAIL' $(@D)/top_$$run.log; then verdict="BENCH FAIL"; outcome=caught; \
	    elif grep -q -E '^BENCH PASS' $(@D)/top_$$run.log; then verdict="BENCH PASS"; \
	    else verdict="no verdict"; fi; \
	    runs="$$runs, $$run $$verdict"; \
	  done; \
	  printf '%-16s %-7s %s\n' $* top "$$outcome$$runs" >> $@; \
	else \
	  printf '%-16s %-7s %s\n' $* top "missed, the build failed" >> $@; \
	fi

egress-force:
