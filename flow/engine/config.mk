# DESIGN
export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(FLOW_ROOT)/constraints/engine/flow.sdc

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SURVIVOR = RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SURVIVOR).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SURVIVOR).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SURVIVOR)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SURVIVOR)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SURVIVOR)_fast_1p32V_m55C.lib
export CORNERS ?= slow fast

# FLOORPLAN
export ENGINE_UTILIZATION = 0.65
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/engine/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/routing_layers.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/engine/macro_place.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/rows.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/engine/pdn.tcl

# PINS
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/engine/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/common/post_global_place.tcl

# SPARE CELLS
include $(FLOW_ROOT)/flow/common/spares.mk
export SPARE_REACH = 130
export SPARE_MIN_GAIN = 10
export SPARE_BIN = 10
export SPARE_STEP = 20
export SPARE_KEEPOUT = 10
export SPARE_MARGIN = 8
export SPARE_ANCHORS =
export SPARE_REGIONS =
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/save_detail_place.tcl

# REPAIR AND CLOCK TREE
export SETUP_SLACK_MARGIN = 0.0
# Hold into the survivor memory needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# The clock trees are built by the hook, ahead of the flow's own step.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/common/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_MAX_SKEW = 0.10
export CLOCK_TREE_CORE_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING AND FILL
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/common/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/tools/hooks/final_report.tcl

# VIEWS
# One view a corner, each in a session of its own, from the placed block and
# the constraints without drivers.
export ABSTRACT_SOURCE = 3_9_views
