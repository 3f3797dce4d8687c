METAL_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
IHP_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

METAL_LOGS ?= $(METAL_RESULTS)/logs
METAL_ROUNDS ?= 6
METAL_TOP_LAYER ?= Metal4
METAL_PASSES ?= 8

.PHONY: metal-route metal-timing metal-image

# SETTINGS
# The rule's paths are expanded when this file is read, and its recipe clears files under
# METAL_RESULTS, so every path must be set before the include.
ifneq ($(filter metal-%,$(MAKECMDGOALS))$(METAL_START)$(METAL_PATCHED)$(METAL_PLAN)$(METAL_RESULTS),)
$(foreach name,METAL_START METAL_PATCHED METAL_PLAN METAL_RESULTS PDK_ROOT,$(if $($(name)),,$(error $(name) is not set)))
endif

# ROUTE OF THE CHANGED NETS
# Only the plan's nets are routed, with every other net held, and the routed nets are spliced
# into the patched DEF. A route that leaves a marker on a held net releases that net and runs
# again. Once every net is regular again, the router's checker reads the patch's area, and the
# nets in its markers are routed again alone. The read-back becomes 6_1_fill.odb only once the
# checker is clean, so a failed run leaves no target behind.
metal-route: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_START) $(METAL_PATCHED) $(METAL_PLAN) \
  $(METAL_SCRIPTS)/metal_route.py $(METAL_SCRIPTS)/metal_read.py $(METAL_SCRIPTS)/metal_check.py
	rm -rf $(METAL_RESULTS)/route $(METAL_LOGS)
	rm -f $(METAL_RESULTS)/released_*.txt $(METAL_RESULTS)/repair_*.txt $(METAL_RESULTS)/routed.txt \
	  $(METAL_RESULTS)/6_0_patched.def $(METAL_RESULTS)/6_0_spliced.def $(METAL_RESULTS)/6_0_repair_*.def \
	  $(METAL_RESULTS)/6_0_read.odb $@
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	echo "read_db $(METAL_PATCHED); write_def $(METAL_RESULTS)/6_0_patched.def" | openroad -no_init -exit \
	  > $(METAL_LOGS)/6_0_def.log 2>&1
	test -s $(METAL_RESULTS)/6_0_patched.def
	export FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT); \
	route() { \
	  label=$$1; shift; \
	  for round in $$(seq 1 $(METAL_ROUNDS)); do \
	    openroad -python -exit $(METAL_SCRIPTS)/metal_route.py \
	      --plan $(METAL_PLAN) --out $(METAL_RESULTS)/6_0_spliced.def \
	      --work $(METAL_RESULTS)/route --threads $(NUM_CORES) --top-layer $(METAL_TOP_LAYER) "$$@" > $(METAL_LOGS)/6_0_route_$${label}_$$round.log 2>&1; \
	    status=$$?; \
	    grep -E '^(held|markers|released|wrote|FAIL)' $(METAL_LOGS)/6_0_route_$${label}_$$round.log; \
	    [ $$status -eq 3 ] || return $$status; \
	  done; \
	  return 1; \
	}; \
	touch $(METAL_RESULTS)/released_0.txt; \
	route 0 --release $(METAL_RESULTS)/released_0.txt --def $(METAL_RESULTS)/6_0_patched.def || exit 1; \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["changed_nets"]))' \
	  $(METAL_PLAN) > $(METAL_RESULTS)/routed.txt || exit 1; \
	for pass in $$(seq 1 $(METAL_PASSES)); do \
	  openroad -python -exit $(METAL_SCRIPTS)/metal_read.py --def $(METAL_RESULTS)/6_0_spliced.def \
	    --start $(METAL_START) --out $(METAL_RESULTS)/6_0_read.odb \
	    > $(METAL_LOGS)/6_0_read_$$pass.log 2>&1 || exit 1; \
	  cat $(METAL_RESULTS)/released_*.txt >> $(METAL_RESULTS)/routed.txt; \
	  openroad -python -exit $(METAL_SCRIPTS)/metal_check.py --odb $(METAL_RESULTS)/6_0_read.odb \
	    --nets $(METAL_RESULTS)/routed.txt --report $(METAL_RESULTS)/route/check_$$pass.rpt \
	    --repair $(METAL_RESULTS)/repair_$$pass.txt > $(METAL_LOGS)/6_0_check_$$pass.log 2>&1; \
	  status=$$?; \
	  grep -E '^(markers|nets to route|FAIL)' $(METAL_LOGS)/6_0_check_$$pass.log; \
	  [ $$status -eq 3 ] || break; \
	  cat $(METAL_RESULTS)/repair_$$pass.txt >> $(METAL_RESULTS)/routed.txt; \
	  cp $(METAL_RESULTS)/6_0_spliced.def $(METAL_RESULTS)/6_0_repair_$$pass.def; \
	  touch $(METAL_RESULTS)/released_$$pass.txt; \
	  route $$pass --release $(METAL_RESULTS)/released_$$pass.txt --def $(METAL_RESULTS)/6_0_repair_$$pass.def \
	    --nets $(METAL_RESULTS)/repair_$$pass.txt || exit 1; \
	  status=1; \
	done; \
	test $$status -eq 0
	mv $(METAL_RESULTS)/6_0_read.odb $@

# TIMING OF THE CHANGE
# Paths through the used spares at each corner on the change's own extraction, with the
# sign-off's OCV. The flow's finishing must have written 6_final.odb first.
metal-timing: $(METAL_RESULTS)/6_final.odb
	status=0; \
	cells=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["spares"]))' $(METAL_PLAN)) || exit 1; \
	for run in func:slow func:fast shift:fast capture:fast; do \
	  MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_CORNER=$${run#*:} MANUS_MODE=$${run%:*} MANUS_OUT=$(METAL_RESULTS) \
	    MANUS_CELLS="$$cells" FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    openroad -no_init -exit $(METAL_SCRIPTS)/metal_timing.tcl > $(METAL_LOGS)/timing_$${run/:/_}.log 2>&1 || status=1; \
	  grep -E '^worst slack|slack \(' $(METAL_LOGS)/timing_$${run/:/_}.log | sed "s/^/$$run: /"; \
	done; \
	exit $$status

# PICTURE OF THE CHANGE
# The used spares and the routed nets' wires over the start's cells. Qt fonts need klayout -z.
metal-image: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/routed.txt
	IMAGE_DEF=$< IMAGE_FILE=$(METAL_RESULTS)/metal.png IMAGE_WIDTH=1600 \
	  IMAGE_PLAN=$(METAL_PLAN) IMAGE_RELEASED=$(METAL_RESULTS)/routed.txt \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(METAL_SCRIPTS)/metal_image.py
