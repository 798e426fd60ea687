export DESIGN_NAME = aisrx
export DESIGN_NICKNAME = aisrx
export PLATFORM = ihp-sg13g2

CHIP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_ROOT ?= $(abspath $(CHIP_FLOW_DIR)/../..)
export SDC_FILE = $(FLOW_ROOT)/constraints/aisrx/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export CORNERS = slow fast

# MACRO VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
ENGINE_VIEWS ?= $(FLOW_ROOT)/build/engine/views

export ADDITIONAL_LEFS += $(foreach m,$(CHIP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                          $(ENGINE_VIEWS)/engine.lef
export ADDITIONAL_GDS += $(foreach m,$(CHIP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                         $(wildcard $(ENGINE_VIEWS)/engine.gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                               $(ENGINE_VIEWS)/engine_slow.lib
export ADDITIONAL_TYP_LIBS += $(foreach m,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(ENGINE_VIEWS)/engine_typ.lib
export ADDITIONAL_FAST_LIBS += $(foreach m,$(CHIP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                               $(ENGINE_VIEWS)/engine_fast.lib

# FLOORPLAN
# The core side gives the plan's 56 % utilization on the synthesized netlists, rounded up to whole
# 30.24 um (68 steps), a whole number of rows (3.78 um) and of sites (0.48 um); the core's corner
# sits on that grid too. Around it lie a margin for the core ring (at least 40 um) and the pad ring
# (seal-ring offset, bond pad and pad: 320 um).
export CORE_SIDE = 2056.32
PAD_RING_DEPTH = 320
CORE_RING_MARGIN = 40
CORE_ORIGIN := $(shell awk 'BEGIN { printf "%.2f", 30.24 * int(($(PAD_RING_DEPTH) + $(CORE_RING_MARGIN)) / 30.24 + 0.999) }')
CORE_END := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ORIGIN) + $(CORE_SIDE) }')
DIE_SIDE := $(shell awk 'BEGIN { printf "%.2f", 2 * $(CORE_ORIGIN) + $(CORE_SIDE) }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_ORIGIN) $(CORE_ORIGIN) $(CORE_END) $(CORE_END)

export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/routing_layers.tcl
export DONT_BUFFER_PORTS = 1

# MACROS
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/macro_place.tcl
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export ENGINE_GAP = 250
export TAPCELL_TCL = $(CHIP_FLOW_DIR)/rows.tcl

# POWER GRID
export PDN_TCL = $(CHIP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(CHIP_FLOW_DIR)/lane_regions.tcl
export CAPTURE_STRIP = 60
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/common/post_global_place.tcl

# SPARE CELLS
include $(FLOW_ROOT)/flow/common/spares.mk
export SPARE_REACH = 250
export SPARE_MIN_GAIN = 10
export SPARE_BIN = 20
export SPARE_STEP = 40
export SPARE_KEEPOUT = $(MACRO_HALO)
export SPARE_MARGIN = 8
export SPARE_ANCHORS = regs u_core.u_regs.* spi u_core.u_spi_slave.*
export SPARE_REGIONS = lane0 lane0_clk lane1 lane1_clk
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/save_detail_place.tcl

# REPAIR AND CLOCK TREE
export SETUP_SLACK_MARGIN = 0.0
# The sign-off reads the slow corner with 1.12 times the extracted wire
# capacitance. A delay cell driving 165 fF towards scan_in[7]'s first flop
# read +0.010 ns in the ECO and -0.043 ns at sign-off, so the last setup
# repair keeps a margin.
export ECO_SETUP_MARGIN = 0.15
export ECO_CAP_MARGIN = 5
# Hold into the ring and FIFO memories needs margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# The clock trees are built by the hook, ahead of the flow's own step.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/common/clock_tree.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TREE_MAX_SKEW = 0.45
export CLOCK_TREE_CORE_CELLS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/post_cts.tcl

# ROUTING AND FILL
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/engine_pins.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/common/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/tools/hooks/final_report.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
