FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/manus_ra/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/manus_ra/base
NUM_CORES ?= 8
PYTHON_EXE ?= openroad -python -exit

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

RTL_FILES = $(wildcard rtl/*.sv)
FLOOR_FILES = flow/config.mk flow/floorplan.py flow/pdn.tcl flow/make_tracks.tcl flow/fastroute.tcl

.PHONY: synth floorplan place cts route final eco flow-images final-image floorplan-image gates-image

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) constraints/manus_ra_flow.sdc flow/synth.tcl flow/clock_gates.py flow/clock_gates.tsv
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

# CLOCK-GATE ACTIVITY
# The workload runs on the synthesized banks before gating, with an observer on each bank's
# enable, and the table of gated banks is written again. The first run only finds the
# record-stream window.
GATE_BUILD = $(BUILD)/gates
GATE_BANKS = $(FLOW_RESULTS)/clock_gates/banks.json

.PHONY: gate-activity gate-check gate-table
gate-activity: $(FLOW_RESULTS)/1_synth.odb
	mkdir -p $(GATE_BUILD)
	$(PYTHON) flow/clock_gates.py observe --design $(GATE_BANKS) --out $(GATE_BUILD)/observed.json \
	  --map $(GATE_BUILD)/banks.map
	yosys -q -p "read_json $(GATE_BUILD)/observed.json; hierarchy -top manus_ra; write_verilog -noattr $(GATE_BUILD)/observed.v"
	verilator $(BENCH_FLAGS) -Mdir $(GATE_BUILD)/obj $(BENCH_MODELS) flow/bank_observer.v $(GATE_BUILD)/observed.v \
	  tb/manus_ra_tb.sv > $(GATE_BUILD)/build.log 2>&1 || { tail -30 $(GATE_BUILD)/build.log; exit 1; }
	$(GATE_BUILD)/obj/Vmanus_ra_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) +window_from_ns=0 +window_to_ns=0 \
	  > $(GATE_BUILD)/window.log 2>&1
	grep -q '^BENCH PASS' $(GATE_BUILD)/window.log
	from=$$(awk '/^FIGURE workload_start_ns/ {print $$3}' $(GATE_BUILD)/window.log); \
	to=$$(awk '/^FIGURE workload_end_ns/ {print $$3}' $(GATE_BUILD)/window.log); \
	$(GATE_BUILD)/obj/Vmanus_ra_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) +window_from_ns=$$from \
	  +window_to_ns=$$to > $(GATE_BUILD)/workload.log 2>&1
	grep -q '^BENCH PASS' $(GATE_BUILD)/workload.log
	$(PYTHON) flow/clock_gates.py table --log $(GATE_BUILD)/workload.log --map $(GATE_BUILD)/banks.map \
	  --out $(GATE_BUILD)/clock_gates.tsv

gate-check: gate-activity
	diff flow/clock_gates.tsv $(GATE_BUILD)/clock_gates.tsv

gate-table: gate-activity
	cp $(GATE_BUILD)/clock_gates.tsv flow/clock_gates.tsv

# FLOORPLAN
# Macros, halos and pins come from floorplan.py in place of the flow's macro
# placer, which would otherwise move the macros again.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOOR_FILES)
	$(ORFS) do-2_1_floorplan
	openroad -python -exit flow/floorplan.py\
	  $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb \
	  2>&1 | tee $(FLOW_LOGS)/2_2_floorplan_macro.log; test $${PIPESTATUS[0]} -eq 0
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
# The pins are fixed by floorplan.py, so the flow's pin placement is skipped.
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/post_cts.tcl
	$(ORFS) do-cts

# ROUTING
route: $(FLOW_RESULTS)/5_route.odb

ROUTE_FILES = flow/global_route_start.tcl flow/pre_global_route.tcl flow/post_global_route.tcl \
	flow/macro_diodes.tcl flow/blockages.tcl flow/fastroute.tcl

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_FILES)
	$(ORFS) do-route

# FINISHING
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# ECO
# Cells on the paths that the extracted design still misses are resized on the routed database,
# SRAM pin loads and slews are buffered, and only the touched nets are routed again.
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/manus_ra/eco
ECO_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/manus_ra/eco
FINAL_RESULTS = $(ECO_RESULTS)

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl flow/layer_rc.tcl flow/macro_diodes.tcl \
  flow/blockages.tcl flow/pre_global_route.tcl flow/fastroute.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	MANUS_ECO_IN=$(FLOW_RESULTS) MANUS_ECO_OUT=$(ECO_RESULTS) MANUS_FLOW_DIR=$(CURDIR)/flow \
	  MANUS_FLOW_SDC=$(CURDIR)/constraints/manus_ra_flow.sdc MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  NUM_CORES=$(NUM_CORES) openroad -exit -no_init flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# PICTURES
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

flow-images: $(FLOW_RESULTS)/3_place.odb
	echo "read_db $<; write_def $(FLOW_BUILD)/3_place.def" | openroad -no_init -exit
	IMAGE_DEF=$(FLOW_BUILD)/3_place.def IMAGE_FILE=$(FLOW_BUILD)/3_place.png \
	  IMAGE_LYP=$(IHP_PLATFORM)/sg13g2.lyp \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/place_image.py

final-image: $(FINAL_RESULTS)/6_final.odb
	IMAGE_DEF=$(FINAL_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/6_final.png IMAGE_WIDTH=1500 \
	  IMAGE_LYP=$(IHP_PLATFORM)/sg13g2.lyp \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/place_image.py

# The floorplan picture draws its labels with Qt fonts, which klayout -zz does not load.
floorplan-image: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(FLOW_BUILD)
	IMAGE_DEF=$(FINAL_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/floorplan.png IMAGE_WIDTH=1600 \
	  IMAGE_SPARE_SCRIPT=flow/spares.tcl \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/floorplan_image.py

gates-image: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(FLOW_BUILD)
	IMAGE_DEF=$(FINAL_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/gates.png IMAGE_WIDTH=1600 IMAGE_GATES=1 \
	  IMAGE_SPARE_SCRIPT=flow/spares.tcl \
	  IMAGE_LEFS="$(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(wildcard $(SRAM_LEF_DIR)/RM_IHPSG13_*P_*_c2_bm_bist.lef)" \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/floorplan_image.py

# SCAN
# Scan flops are swapped in by the floorplan's hook, the chains stitched by
# the first placement step's hook and the group gates placed again after
# global placement, so both stages follow those scripts.
$(FLOW_RESULTS)/2_floorplan.odb: flow/scan_replace.tcl
$(FLOW_RESULTS)/3_place.odb: flow/scan_stitch.tcl flow/scan_gates.tcl flow/spares.tcl flow/post_global_place.tcl flow/fanout_tree.tcl

$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	echo "read_db $<; write_verilog $@" | openroad -no_init -exit

.PHONY: shift-sim shift-sim-place xcheck xcheck-final result-slack result-slack-place

# RESULT REGISTER SETUP
# The output register and its parity bit keep 0.25 ns at the slow corner in func, placed and
# routed.
result-slack-place: $(FLOW_RESULTS)/3_place.odb
	MANUS_PROJECT=$(CURDIR) MANUS_DB=$< openroad -exit -no_init flow/result_slack.tcl \
	  > $(FLOW_BUILD)/result_slack_place.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|result register|parity bit|result gate|parasitics)' $(FLOW_BUILD)/result_slack_place.log; \
	exit $$status

result-slack: $(FINAL_RESULTS)/6_final.odb
	MANUS_PROJECT=$(CURDIR) MANUS_DB=$< MANUS_SPEF=$(FINAL_RESULTS)/eco_after_slow.spef \
	  openroad -exit -no_init flow/result_slack.tcl > $(FLOW_BUILD)/result_slack_final.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|result register|parity bit|result gate|parasitics)' $(FLOW_BUILD)/result_slack_final.log; \
	exit $$status

shift-sim: $(FINAL_RESULTS)/6_final.odb
	$(PYTHON) tests/scan/shift_sim.py $(FINAL_RESULTS)/6_final.v --work $(FLOW_BUILD)/shift_sim/final

shift-sim-place: $(FLOW_RESULTS)/3_place.v
	$(PYTHON) tests/scan/shift_sim.py $< --work $(FLOW_BUILD)/shift_sim/place

xcheck:
	$(PYTHON) tests/xcheck/xcheck.py --work $(BUILD)/xcheck

xcheck-final: $(FINAL_RESULTS)/6_final.odb
	$(PYTHON) tests/xcheck/xcheck.py --netlist $(FINAL_RESULTS)/6_final.v --work $(BUILD)/xcheck/final
