# RELEASE 1.2 LAYOUT
PARITY_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/manus_ra/parity
PARITY_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/manus_ra/parity
PARITY_SYNTH = $(FLOW_BUILD)/results/ihp-sg13g2/manus_ra/parity_synth
PARITY_RTL_DIR = $(BUILD)/parity/rtl
PARITY_TAPS ?= merged
PARITY_TREE ?= partner
PARITY_TAP_POINT ?= first
PARITY_ROUNDS ?= 6

.PHONY: parity parity-synth parity-timing parity-checks parity-image

# SYNTHESIS OF THE PATCHED RTL
# The flow's own synthesis of the release 1.2 RTL is files.synth of the parity sign-off. Scan is
# inserted at layout, as in release 1.1.
parity-synth: $(PARITY_SYNTH)/1_2_yosys.v

$(PARITY_RTL_DIR)/rtl.stamp: $(RTL_FILES) $(PARITY_SRC)/patched.stamp
	rm -rf $(PARITY_RTL_DIR)
	mkdir -p $(PARITY_RTL_DIR)
	cp $(RTL_FILES) $(PARITY_RTL_DIR)/
	cp $(PARITY_SRC)/rtl/*.sv $(PARITY_RTL_DIR)/
	touch $@

$(PARITY_SYNTH)/1_2_yosys.v: $(PARITY_RTL_DIR)/rtl.stamp constraints/manus_ra_flow.sdc
	$(ORFS) FLOW_VARIANT=parity_synth RTL_DIR=$(PARITY_RTL_DIR) synth

# METAL-ONLY ECO
# The patch is made on a copy of the release 1.1 final database, only its nets are routed with
# every other net held, and the routed nets are spliced into its DEF. A route that leaves a
# marker on a held net releases that net and runs again. Once every net is regular again, the
# router's checker reads the patch's area, and the nets in its markers are routed again alone.
parity: $(PARITY_RESULTS)/6_final.odb

$(PARITY_RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_final.odb eco/parity_patch.py eco/parity_route.py eco/parity_read.py eco/parity_check.py eco/parity_timing.tcl
	rm -rf $(PARITY_RESULTS) $(PARITY_LOGS)
	mkdir -p $(PARITY_RESULTS) $(PARITY_LOGS)
	openroad -python -exit eco/parity_patch.py --taps $(PARITY_TAPS) --tree $(PARITY_TREE) --tap-point $(PARITY_TAP_POINT) \
	  --odb $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/eco_after_slow.spef \
	  --sdc constraints/manus_ra_func.sdc --out $(PARITY_RESULTS)/6_0_patched.odb \
	  --plan $(PARITY_RESULTS)/plan.json --def-out $(PARITY_RESULTS)/6_0_patched.def \
	  2>&1 | tee $(PARITY_LOGS)/6_0_patch.log; test $${PIPESTATUS[0]} -eq 0
	route() { \
	  label=$$1; shift; \
	  for round in $$(seq 1 $(PARITY_ROUNDS)); do \
	    openroad -python -exit eco/parity_route.py --patched $(PARITY_RESULTS)/6_0_patched.odb \
	      --plan $(PARITY_RESULTS)/plan.json --out $(PARITY_RESULTS)/6_0_spliced.def \
	      --work $(PARITY_RESULTS)/route --threads $(NUM_CORES) "$$@" > $(PARITY_LOGS)/6_0_route_$${label}_$$round.log 2>&1; \
	    status=$$?; \
	    grep -E '^(held|markers|released|wrote|FAIL)' $(PARITY_LOGS)/6_0_route_$${label}_$$round.log; \
	    [ $$status -eq 3 ] || return $$status; \
	  done; \
	  return 1; \
	}; \
	touch $(PARITY_RESULTS)/released_0.txt; \
	route 0 --release $(PARITY_RESULTS)/released_0.txt --def $(PARITY_RESULTS)/6_0_patched.def || exit 1; \
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["changed_nets"]))' \
	  $(PARITY_RESULTS)/plan.json > $(PARITY_RESULTS)/routed.txt; \
	for pass in 1 2 3 4 5 6 7 8; do \
	  openroad -python -exit eco/parity_read.py --def $(PARITY_RESULTS)/6_0_spliced.def \
	    --start $(FINAL_RESULTS)/6_final.odb --out $(PARITY_RESULTS)/6_1_fill.odb \
	    > $(PARITY_LOGS)/6_0_read_$$pass.log 2>&1 || exit 1; \
	  cat $(PARITY_RESULTS)/released_*.txt >> $(PARITY_RESULTS)/routed.txt; \
	  openroad -python -exit eco/parity_check.py --odb $(PARITY_RESULTS)/6_1_fill.odb \
	    --nets $(PARITY_RESULTS)/routed.txt --report $(PARITY_RESULTS)/route/check_$$pass.rpt \
	    --repair $(PARITY_RESULTS)/repair_$$pass.txt > $(PARITY_LOGS)/6_0_check_$$pass.log 2>&1; \
	  status=$$?; \
	  grep -E '^(markers|nets to route|FAIL)' $(PARITY_LOGS)/6_0_check_$$pass.log; \
	  [ $$status -eq 3 ] || break; \
	  cat $(PARITY_RESULTS)/repair_$$pass.txt >> $(PARITY_RESULTS)/routed.txt; \
	  cp $(PARITY_RESULTS)/6_0_spliced.def $(PARITY_RESULTS)/6_0_repair_$$pass.def; \
	  touch $(PARITY_RESULTS)/released_$$pass.txt; \
	  route $$pass --release $(PARITY_RESULTS)/released_$$pass.txt --def $(PARITY_RESULTS)/6_0_repair_$$pass.def \
	    --nets $(PARITY_RESULTS)/repair_$$pass.txt || exit 1; \
	  status=1; \
	done; \
	test $$status -eq 0
	cp $(FINAL_RESULTS)/6_final.sdc $(PARITY_RESULTS)/5_route.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(PARITY_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=parity do-6_final.sdc do-6_report do-gds
	for corner in slow fast; do \
	  MANUS_PROJECT=$(CURDIR) MANUS_DB=$@ MANUS_CORNER=$$corner MANUS_MODE=func MANUS_OUT=$(PARITY_RESULTS) \
	    MANUS_FLOP=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["flop"])' $(PARITY_RESULTS)/plan.json) \
	    openroad -no_init -exit eco/parity_timing.tcl > $(PARITY_LOGS)/timing_func_$$corner.log 2>&1 || exit 1; \
	done

# TIMING OF THE ECO
# The parity flop's paths at each corner on the ECO's own extraction, with the sign-off's OCV.
parity-timing: $(PARITY_RESULTS)/6_final.odb
	status=0; \
	for run in func:slow func:fast shift:fast capture:fast; do \
	  MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_CORNER=$${run#*:} MANUS_MODE=$${run%:*} MANUS_OUT=$(PARITY_RESULTS) \
	    MANUS_FLOP=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["flop"])' $(PARITY_RESULTS)/plan.json) \
	    openroad -no_init -exit eco/parity_timing.tcl > $(PARITY_LOGS)/timing_$${run/:/_}.log 2>&1 || status=1; \
	  grep -E '^worst slack|slack \(' $(PARITY_LOGS)/timing_$${run/:/_}.log | sed "s/^/$$run: /"; \
	done; \
	exit $$status

# OWN CHECKS OF THE ECO
# The release 1.1 targets run on the ECO database, with their outputs under build/parity.
PARITY_OVERRIDES = BUILD=$(BUILD)/parity FLOW_BUILD=$(BUILD)/parity/flow FINAL_RESULTS=$(PARITY_RESULTS) \
	SPARES_USED="--used $(PARITY_RESULTS)/plan.json"

parity-checks: $(PARITY_RESULTS)/6_final.odb $(PARITY_RTL_DIR)/rtl.stamp
	status=0; \
	$(MAKE) --no-print-directory $(PARITY_OVERRIDES) shift-sim clock-report hold-report views || status=1; \
	$(PYTHON) tests/xcheck/xcheck.py --rtl $(PARITY_RTL_DIR) --work $(BUILD)/parity/xcheck_rtl || status=1; \
	$(PYTHON) tests/xcheck/xcheck.py --netlist $(PARITY_RESULTS)/6_final.v --work $(BUILD)/parity/xcheck_netlist || status=1; \
	$(MAKE) --no-print-directory parity-timing || status=1; \
	exit $$status

# PICTURE OF THE ECO
# The used spares and the patch's wires over the release 1.1 cells. Qt fonts need klayout -z.
parity-image: $(PARITY_RESULTS)/6_final.odb
	IMAGE_DEF=$(PARITY_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/parity.png IMAGE_WIDTH=1600 \
	  IMAGE_PLAN=$(PARITY_RESULTS)/plan.json IMAGE_RELEASED=$(PARITY_RESULTS)/routed.txt \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r eco/parity_image.py
