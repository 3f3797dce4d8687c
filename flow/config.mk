export PLATFORM = ihp-sg13g2
export DESIGN_NAME = manus_ra
export DESIGN_NICKNAME = manus_ra
export FLOW_VARIANT ?= base

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export MANUS_FLOW_DIR = $(PROJECT_ROOT)/flow
export MANUS_FLOW_SDC = $(PROJECT_ROOT)/constraints/manus_ra_flow.sdc

export NUM_CORES ?= 8

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
# Synthesis and single-corner steps use the slow corner, which sets setup.
# The fast corner is loaded beside it so that hold is repaired at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
# The slang front end reads the SystemVerilog as the simulators and sign-off do.
export SYNTH_HDL_FRONTEND = slang
# Own script, for the clock gates ahead of the flop mapping.
export SYNTH_SCRIPT = $(MANUS_FLOW_DIR)/synth.tcl
export SDC_FILE = $(MANUS_FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8333
# The area script maps for delay on this kit and gave faster logic than the
# speed script. Its buffers are removed at the floorplan and rebuilt by repair.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Die 4:1 for 52% utilization. Placed with scan (place-02b), the cells take
# 0.65 mm2, and the tree, hold buffers and repair add about 12%, so 0.73 mm2.
# With 0.81 mm2 of SRAMs that is 1.54 mm2, 52.5% of the 3,460 x 847 um core
# left inside a 10 um margin for the pins.
export DIE_AREA = 0 0 3480 870
export CORE_AREA = 10.08 11.34 3469.92 858.66
export MAKE_TRACKS = $(MANUS_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(MANUS_FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(MANUS_FLOW_DIR)/pdn.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
# Scan flops go in before the power grid, and the chains are stitched once
# the cells have places.
export POST_FLOORPLAN_TCL = $(MANUS_FLOW_DIR)/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Sign-off reads the slow corner's wires at 12% more capacitance than the
# platform's values, and route-04, repaired at nominal values, missed setup
# by 0.085 ns there. Each corner gets its own wire RC (layer_rc.tcl), and
# setup, loads and slews are repaired with some margin on top, for the
# difference between the estimate at global route and extraction.
export LAYER_PARASITICS_FILE = $(MANUS_FLOW_DIR)/layer_rc.tcl
export SETUP_SLACK_MARGIN = 0.05
export CAP_MARGIN = 10
export SLEW_MARGIN = 10
# The flow repairs hold at the slow and fast corners only, and sign-off also
# times the typical one, where SRAM address hold read 0.1 ns worse, so the
# repair keeps a margin of 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MANUS_FLOW_DIR)/scan_stitch.tcl
# The flow places again from scratch after the stitch, so the group gates are
# put back at the centres of their quarters after that placement, and the
# spare islands go in on the grid over the placed logic.
export POST_GLOBAL_PLACE_TCL = $(MANUS_FLOW_DIR)/post_global_place.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree, so leaves are clustered by 8 at
# most and the trunk is buffered every 100 um. CTS_ARGS replaces the flow's
# own CTS_* settings, so the clustering is repeated here as flags.
# The tree is built without obstruction awareness. Routed around the macro
# halos, its branches took detours that spread the register arrivals over
# 1.37 ns. Built straight and legalized, they spread over 0.41 ns, and no
# buffer moved more than 45 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MANUS_FLOW_DIR)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(MANUS_FLOW_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(MANUS_FLOW_DIR)/post_global_route.tcl
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL with a margin, in place of
# the flow's own round.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Plain fill only, because the kit's decap cells break M1.b. Fill goes in
# after routing, since diodes from the antenna repair after detailed routing
# find no free site in rows that are already filled.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export OR_SEED = 42

# FINISHING
# test_mode selects the clock ahead of the port delays' reference pins, and
# the flow's own timing report then never ends. Sign-off times every mode.
export SKIP_REPORT_METRICS ?= 1
