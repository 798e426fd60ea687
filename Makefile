include tools/flow.mk
include tools/xcheck.mk
include tools/gatesim.mk
include tools/unit.mk
include tools/analysis.mk
include flow/aisrx/gds.mk

.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: synth-engine place-engine synth-aisrx place-aisrx place-aisrx-dp ci-flow equivalence equivalence-engine equivalence-aisrx early FORCE

design_files = $(shell /usr/bin/python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the inputs' hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ENGINE
ENGINE_RTL ?= $(call design_files,designs/engine.json)
ENGINE_SDC := $(wildcard constraints/engine/*.sdc)
ENGINE_SURVIVOR := RM_IHPSG13_1P_256x16_c2_bm_bist
ENGINE_LIBS := $(CELL_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(ENGINE_SURVIVOR)_slow_1p08V_125C.lib
ENGINE_LEFS := $(CELL_LIB_DIR)/lef/sg13g2_tech.lef $(CELL_LIB_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(ENGINE_SURVIVOR).lef
ENGINE_FLOW := flow/engine/config.mk $(wildcard flow/engine/*.tcl flow/common/*.tcl flow/common/*.mk tools/hooks/*.tcl)
ENGINE_VIEWS := $(foreach corner,slow typ fast,build/engine/views/engine_$(corner).lib) build/engine/views/engine.lef

build/engine/synth/inputs.sha: FORCE
	$(call stamp,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl)

build/engine/synth/engine.v: build/engine/synth/inputs.sha
	$(call synthesize,engine,build/engine/synth,constraints/engine/flow.sdc,$(ENGINE_RTL),$(ENGINE_LIBS),$(ENGINE_LEFS),)

build/engine/place.sha: build/engine/synth/engine.v FORCE
	$(call stamp,build/engine/synth/engine.v $(ENGINE_SDC) $(ENGINE_FLOW))

build/engine/place/engine_dp.def: build/engine/place.sha
	$(call orfs_start,engine,constraints/engine/flow.sdc)
	$(call orfs,engine,place)

# A picture of the placed block, drawn by OpenROAD without a display.
build/engine/engine_place.png: build/engine/place/engine_dp.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=$< PICTURE=$@ \
	  openroad -no_init -exit flow/common/picture.tcl > build/engine/picture.log 2>&1

synth-engine: build/engine/synth/engine.v
place-engine: build/engine/place/engine_dp.def build/engine/engine_place.png

# ENGINE ROUTE AND GDS
# The chip level reads the routed engine's views, its GDS and its stitch
# report, all from build/engine/views. The engine's GDS holds its own fill.
ENGINE_ROUTED := $(call ORFS_RESULTS,engine)/5_route.odb
ENGINE_FINAL := build/engine/final
ENGINE_FINAL_VIEWS := $(foreach corner,slow typ fast,$(ENGINE_FINAL)/views/engine_$(corner).lib) $(ENGINE_FINAL)/views/engine.lef

$(ENGINE_ROUTED): build/engine/place/engine_dp.def
	$(call orfs_route,engine)

$(ENGINE_FINAL)/engine.def $(ENGINE_FINAL)/engine_merged.gds &: $(ENGINE_ROUTED)
	$(call orfs_final,engine,$(ENGINE_FINAL),capture shift func)
	mv $(ENGINE_FINAL)/engine.gds $(ENGINE_FINAL)/engine_merged.gds
	cp build/engine/place/scan_chains.txt $(ENGINE_FINAL)/

$(ENGINE_FINAL_VIEWS) &: $(ENGINE_FINAL)/engine.def constraints/engine/views.sdc
	$(call orfs_views,engine,constraints/engine/views.sdc,$(ENGINE_FINAL)/views)

$(ENGINE_VIEWS) &: $(ENGINE_FINAL_VIEWS) $(ENGINE_FINAL)/engine.gds
	mkdir -p build/engine/views
	cp $(ENGINE_FINAL_VIEWS) $(ENGINE_FINAL)/engine.gds $(ENGINE_FINAL)/scan_chains.txt build/engine/views/

.PHONY: route-engine gds-engine
route-engine: $(ENGINE_ROUTED)
gds-engine: $(ENGINE_VIEWS)

# CHIP
AISRX_RTL ?= $(call design_files,design.json)
AISRX_SDC := $(wildcard constraints/aisrx/*.sdc)
AISRX_LIBS := $(CELL_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
AISRX_LEFS := $(CELL_LIB_DIR)/lef/sg13g2_tech.lef $(CELL_LIB_DIR)/lef/sg13g2_stdcell.lef \
  $(IO_DIR)/lef/sg13g2_io.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
AISRX_FLOW := $(wildcard flow/aisrx/*.mk flow/aisrx/*.tcl flow/common/*.tcl flow/common/*.mk tools/hooks/*.tcl)

build/aisrx/synth/inputs.sha: FORCE
	$(call stamp,$(AISRX_RTL) $(AISRX_SDC) tools/synth.tcl)

build/aisrx/synth/aisrx.v: build/aisrx/synth/inputs.sha
	$(call synthesize,aisrx,build/aisrx/synth,constraints/aisrx/flow.sdc,$(AISRX_RTL),$(AISRX_LIBS),$(AISRX_LEFS),engine)

build/aisrx/place.sha: build/aisrx/synth/aisrx.v $(ENGINE_VIEWS) FORCE
	$(call stamp,build/aisrx/synth/aisrx.v $(ENGINE_VIEWS) $(AISRX_SDC) $(AISRX_FLOW))

build/aisrx/place/aisrx_gp.def: build/aisrx/place.sha
	$(call orfs_start,aisrx,constraints/aisrx/flow.sdc)
	$(call orfs,aisrx,3_3_place_gp)

build/aisrx/place/aisrx_dp.def: build/aisrx/place/aisrx_gp.def
	$(call orfs,aisrx,place)

synth-aisrx: build/aisrx/synth/aisrx.v
place-aisrx: build/aisrx/place/aisrx_gp.def
place-aisrx-dp: build/aisrx/place/aisrx_dp.def

# CHIP ROUTE AND GDS
# The chip is placed against the routed engine's views (make gds-engine).
AISRX_ROUTED := $(call ORFS_RESULTS,aisrx)/5_route.odb
AISRX_FINAL := build/aisrx/final

$(AISRX_ROUTED): build/aisrx/place/aisrx_dp.def
	$(call orfs_route,aisrx)

$(AISRX_FINAL)/aisrx.def $(AISRX_FINAL)/aisrx_merged.gds &: $(AISRX_ROUTED)
	$(call orfs_final,aisrx,$(AISRX_FINAL),capture shift func)
	mv $(AISRX_FINAL)/aisrx.gds $(AISRX_FINAL)/aisrx_merged.gds
	cp build/aisrx/place/scan_chains.txt $(AISRX_FINAL)/

.PHONY: route-aisrx gds-aisrx
route-aisrx: $(AISRX_ROUTED)
gds-aisrx: $(AISRX_FINAL)/aisrx.def $(AISRX_FINAL)/aisrx_merged.gds

# CI
# Cells are checked on rows and rails after detailed placement, the last step
# of placement.
ci-flow: place-engine place-aisrx-dp
	$(call flow_checks,engine,$(call ORFS_RESULTS,engine)/3_5_place_dp.odb,constraints/engine/flow.sdc,$(ENGINE_LIBS))
	$(call flow_checks,aisrx,$(call ORFS_RESULTS,aisrx)/3_5_place_dp.odb,constraints/aisrx/flow.sdc,$(AISRX_LIBS) build/engine/views/engine_slow.lib)

early: build/engine/place/engine_dp.def build/aisrx/place/aisrx_dp.def
	signoff run signoff/engine.toml --early build/engine/place/engine_dp.def --out build/signoff/engine.early
	signoff run signoff/aisrx.toml --early build/aisrx/place/aisrx_dp.def --out build/signoff/aisrx.early

# The last netlist of the CI flow is the detail-placed one at each level.
AISRX_CLOCKS := clk lane0_clk lane1_clk spi_sclk spi_cs_n

equivalence: equivalence-engine equivalence-aisrx

equivalence-engine: build/engine/place/engine_dp.def
	$(call equivalence,engine,$(ENGINE_RTL),$(ENGINE_LIBS),,build/engine/place/engine_dp.v,clk,scan_en test_mode,scan_out)

equivalence-aisrx: build/aisrx/place/aisrx_dp.def
	$(call equivalence,aisrx,$(AISRX_RTL),$(AISRX_LIBS),engine,build/aisrx/place/aisrx_dp.v,$(AISRX_CLOCKS),scan_en test_mode,)

# FLOORPLAN CHECK
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef build/engine/views/engine.lef

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: build/aisrx/place/aisrx_dp.def
	CHECK_DEF=$< CHECK_LEFS="$(CHECK_LEFS)" CHIP_NETLIST=build/aisrx/synth/aisrx.v \
	  ENGINE_NETLIST=build/engine/synth/engine.v FLOW_CONFIG=flow/aisrx/config.mk FLOW_ROOT=$(CURDIR) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Stream 0's ring turned to face its pins away from the core's centre.
floorplan-check-bad: build/aisrx/place/aisrx_dp.def
	mkdir -p build/floorplan-bad
	sed '/g_stream\\\[0\\\]\.u_ring\.u_ring\.g_512x64\.u_macro /s/) FS ;/) N ;/' $< > build/floorplan-bad/aisrx_dp.def
	! cmp -s $< build/floorplan-bad/aisrx_dp.def
	! CHECK_DEF=build/floorplan-bad/aisrx_dp.def CHECK_LEFS="$(CHECK_LEFS)" CHIP_NETLIST=build/aisrx/synth/aisrx.v \
	  ENGINE_NETLIST=build/engine/synth/engine.v FLOW_CONFIG=flow/aisrx/config.mk FLOW_ROOT=$(CURDIR) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/floorplan-bad/check.log 2>&1
	grep "^FAIL  macro orientation .*g_stream.*0.*u_ring.* turns its pins away" build/floorplan-bad/check.log

# PAD LIST
# doc/pad_list.rst is generated from the final DEF and committed. The check
# holds the layout's pads to the pad ring script and the specification's pin
# sides, and the committed list to the layout. The DEF is read as it stands
# and never remade from here, since a rule on it would route the chip again
# once the flow folder has been reset by a placement.
PAD_LIST_DEF ?= build/aisrx/final/aisrx.def
PAD_LIST = /usr/bin/python3 scripts/pad_list.py --pad-ring flow/aisrx/pad_ring.tcl

.PHONY: pad-list pad-list-check pad-list-check-bad
pad-list:
	$(PAD_LIST) --def $(PAD_LIST_DEF) -o doc/pad_list.rst

pad-list-check:
	$(PAD_LIST) --def $(PAD_LIST_DEF) --committed doc/pad_list.rst

# The 1PPS pad and its bond pad moved from the east side to the west.
pad-list-check-bad:
	mkdir -p build/pad-list-bad
	sed -e '/^    - u_pad_east_pps sg13g2_IOPadIn /s/( [0-9]* \([0-9]*\) ) W ;/( 140000 \1 ) FW ;/' \
	  -e '/^    - IO_BOND_u_pad_east_pps bondpad_70x70 /s/( [0-9]* \([0-9]*\) ) W ;/( 70000 \1 ) FW ;/' \
	  $(PAD_LIST_DEF) > build/pad-list-bad/aisrx.def
	! cmp -s $(PAD_LIST_DEF) build/pad-list-bad/aisrx.def
	! $(PAD_LIST) --def build/pad-list-bad/aisrx.def --committed doc/pad_list.rst > build/pad-list-bad/check.log
	cat build/pad-list-bad/check.log
	grep -q "^FAIL  side pps: pad u_pad_east_pps is on the west side, the specification places it east" build/pad-list-bad/check.log

# RECEIVE-PATH UNIT BENCHES
# Each run passes on exit status 0 and the bench's own pass line. The case
# bench takes every case of the index with the real channelizers and sync
# detectors, and the other benches of the path have stand-ins for them.
RX_UNIT_DIR := build/unit/rx
RX_LIB := rtl/aisrx_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sync_cell.sv rtl/lib/sram_1p.sv
RX_LANE_FILES := $(RX_LIB) rtl/lane_rx.sv tests/rx/lane_rx_tb.sv
RX_RING_FILES := $(RX_LIB) rtl/ring_ctl.sv tests/rx/ring_ctl_tb.sv
RX_SCHED_FILES := $(RX_LIB) rtl/sched.sv tests/rx/sched_tb.sv
RX_PATH := rtl/lane_rx.sv rtl/ring_ctl.sv rtl/ring_read_mux.sv rtl/sched.sv rtl/rx_front.sv
RX_FRONT_FILES := $(RX_LIB) $(RX_PATH) tests/rx/stand_in/chan.sv tests/rx/stand_in/sync_det.sv tests/rx/rx_front_tb.sv
RX_CASE_FILES := $(RX_LIB) $(RX_PATH) rtl/chan.sv rtl/chan_sine_rom.sv rtl/sync_det.sv tests/rx/rx_front_case_tb.sv
RX_CASES := $(shell awk '!/^#/ { print $$1 }' tests/cases/index.txt)

# $(call rx_unit,NAME,TOP,FILES,PLUSARGS)
define rx_unit
	mkdir -p $(RX_UNIT_DIR)
	$(call unit_sim,$(2),$(3),$(4),$(RX_UNIT_DIR)/$(1).log) || { tail -20 $(RX_UNIT_DIR)/$(1).log; exit 1; }
	grep -H "^BENCH PASS" $(RX_UNIT_DIR)/$(1).log
endef

.PHONY: rx-units rx-lane rx-ring rx-sched rx-front rx-cases rx-units-bad rx-lane-bad rx-front-bad rx-cases-bad
rx-units: rx-lane rx-ring rx-sched rx-front rx-cases

rx-lane:
	$(call rx_unit,lane_rx,lane_rx_tb,$(RX_LANE_FILES),)

rx-ring:
	$(call rx_unit,ring_ctl,ring_ctl_tb,$(RX_RING_FILES),)

rx-sched:
	$(call rx_unit,sched,sched_tb,$(RX_SCHED_FILES),)

rx-front:
	$(call rx_unit,rx_front,rx_front_tb,$(RX_FRONT_FILES),)

RX_CASE_RUNS := $(RX_CASES:%=rx-case-%)
.PHONY: $(RX_CASE_RUNS)

rx-cases: $(RX_CASE_RUNS)
	test -n "$(RX_CASES)"

$(RX_CASE_RUNS): rx-case-%:
	$(call rx_unit,case_$*,rx_front_case_tb,$(RX_CASE_FILES),+case=tests/cases/$*)

# MUTANTS OF THE UNITS
# $(call rx_mutant,NAME,FILE,SED) writes FILE with one change into the run's
# folder and fails if the change did not apply.
define rx_mutant
	mkdir -p $(RX_UNIT_DIR)/$(1)
	sed $(3) $(2) > $(RX_UNIT_DIR)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(RX_UNIT_DIR)/$(1)/$(notdir $(2))
endef

# $(call rx_unit_bad,NAME,TOP,FILES,FILE,PLUSARGS,LINE) runs the bench with the
# mutant in place of FILE, which must fail with LINE in the log.
define rx_unit_bad
	! $(call unit_sim,$(2),$(filter-out $(4),$(3)) $(RX_UNIT_DIR)/$(1)/$(notdir $(4)),$(5),$(RX_UNIT_DIR)/$(1)/run.log)
	grep -m 3 "$(6)" $(RX_UNIT_DIR)/$(1)/run.log
	grep "^BENCH FAIL" $(RX_UNIT_DIR)/$(1)/run.log
endef

rx-units-bad: rx-lane-bad rx-front-bad rx-cases-bad

# The lane keeps its core side ready through a reset, so it takes samples
# while the core side is in reset.
RX_LANE_MUTANT := "s/core_ready <= 1'b0;/core_ready <= 1'b1;/"

rx-lane-bad:
	$(call rx_mutant,lane-bad,rtl/lane_rx.sv,$(RX_LANE_MUTANT))
	$(call rx_unit_bad,lane-bad,lane_rx_tb,$(RX_LANE_FILES),rtl/lane_rx.sv,,sample [0-9]* was sent while the core side was in reset)

# The rings of AIS 2 are written with the I of AIS 1.
RX_FRONT_MUTANT := 's/^\(      \.bb_i            (bb_i\[s \/ 2\]\)\[s % 2\]/\1[0]/'

rx-front-bad:
	$(call rx_mutant,front-bad,rtl/rx_front.sv,$(RX_FRONT_MUTANT))
	$(call rx_unit_bad,front-bad,rx_front_tb,$(RX_FRONT_FILES),rtl/rx_front.sv,,stream [1357] word [0-9]*: .*expected)

# The sync detectors run 4 below the threshold, so case lengths gives two hits
# more than it has bursts.
RX_CASE_MUTANT := "s/(sync_threshold),/(sync_threshold - 6'd4),/"

rx-cases-bad:
	$(call rx_mutant,cases-bad,rtl/rx_front.sv,$(RX_CASE_MUTANT))
	$(call rx_unit_bad,cases-bad,rx_front_case_tb,$(RX_CASE_FILES),rtl/rx_front.sv,+case=tests/cases/lengths,8 hits for 6 bursts)

# BOUNDARY CHECK TWINS
# Each twin breaks one registered boundary signal in a copy of its file, and
# the bench must stop on the check that compares it with the release 1.1
# expression. The engine twins run the engine's bench on one case, the ring
# twins the receive path's bench.
BOUNDARY_DIR := build/unit/boundary
BOUNDARY_ENGINE_FILES := $(ENGINE_RTL) tests/engine/engine_tb.sv
BOUNDARY_ENGINE_CASE := +case=engine_clean

# $(call boundary_bad,NAME,TOP,FILES,FILE,SED,PLUSARGS,LINE)
define boundary_bad
	mkdir -p $(BOUNDARY_DIR)/$(1)
	sed $(5) $(4) > $(BOUNDARY_DIR)/$(1)/$(notdir $(4))
	! cmp -s $(4) $(BOUNDARY_DIR)/$(1)/$(notdir $(4))
	! $(call unit_sim,$(2),$(filter-out $(4),$(3)) $(BOUNDARY_DIR)/$(1)/$(notdir $(4)),$(6),$(BOUNDARY_DIR)/$(1)/run.log)
	grep -m 1 "$(7)" $(BOUNDARY_DIR)/$(1)/run.log
endef

# $(call check_line,FILE,TEXT) gives FILE:LINE of the assertion whose
# property starts with TEXT on the line after it, as the simulator reports it.
check_line = $(notdir $(1)):$$(grep -n -F -B1 '$(2)' $(1) | head -1 | cut -d- -f1)

BOUNDARY_BUSY := 's/job_busy <= (state_next != IDLE) | bist_hold_next;/job_busy <= (state != IDLE) | bist_hold;/'
BOUNDARY_COUNT := 's/open_next = open_after;/open_next = open_now;/'
BOUNDARY_READY := 's/assign write_next = bb_valid_next \& ~lane_hold \& write_half;/assign write_next = bb_valid_next \& ~lane_hold;/'
BOUNDARY_ACK := 's/ring_ack\[e\] <= |(route\[e\] \& stream_ready_next);/ring_ack[e] <= |(route[e] \& stream_ready);/'
BOUNDARY_ROUTE := 's/route_last <= route;/route_last <= route \& route_last;/'
BOUNDARY_READ := 's/assign read_now = read_req \& read_ready;/assign read_now = read_req \& read_ready \& ~read_valid;/'

.PHONY: boundary-bad
boundary-bad:
	$(call boundary_bad,busy-late,engine_tb,$(BOUNDARY_ENGINE_FILES),rtl/engine/engine.sv,$(BOUNDARY_BUSY),$(BOUNDARY_ENGINE_CASE),$(call check_line,rtl/engine/engine.sv,job_busy == ))
	$(call boundary_bad,request-count,engine_tb,$(BOUNDARY_ENGINE_FILES),rtl/engine/engine.sv,$(BOUNDARY_COUNT),$(BOUNDARY_ENGINE_CASE),$(call check_line,rtl/engine/engine.sv,ring_req == ))
	$(call boundary_bad,ready-every-sample,rx_front_tb,$(RX_FRONT_FILES),rtl/ring_ctl.sv,$(BOUNDARY_READY),,$(call check_line,rtl/rx_front.sv,stream_ready[s] == ))
	$(call boundary_bad,ack-late,rx_front_tb,$(RX_FRONT_FILES),rtl/ring_read_mux.sv,$(BOUNDARY_ACK),,$(call check_line,rtl/rx_front.sv,ring_ack[e] == ))
	$(call boundary_bad,route-stuck,rx_front_tb,$(RX_FRONT_FILES),rtl/ring_read_mux.sv,$(BOUNDARY_ROUTE),,$(call check_line,rtl/rx_front.sv,ring_req[e] |-> ))
	$(call boundary_bad,read-dropped,rx_front_tb,$(RX_FRONT_FILES),rtl/ring_ctl.sv,$(BOUNDARY_READ),,$(call check_line,rtl/rx_front.sv,& stream_ack))

# SPARE CELLS
# Every group of the placement plan must be in the final layout with its
# whole mix, clear of the macros' keep-out and of placement blockages, its
# inputs tied low by its own tie cells and its outputs open. The group
# counts are those that the placing stage gives on the current layout; a
# change of the floorplan or the netlist must set them again. The keep-out is
# read from each level's flow settings.
include flow/common/spares.mk
SPARE_GROUPS_ENGINE ?= 19
SPARE_GROUPS_AISRX ?= 31
SPARE_CHECK_DIR := build/spares
spare_keepout = $$(printf 'spare-keepout:\n\t@echo $$(SPARE_KEEPOUT)\n' | \
  $(MAKE) -s --no-print-directory -f flow/$(1)/config.mk -f - FLOW_ROOT=$(CURDIR) spare-keepout)
# $(call spare_check,LEVEL,DEF,LEFS,GROUPS,REPORT)
spare_check = /usr/bin/python3 scripts/spare_check.py --level $(1) --def $(2) --lef $(3) \
  --plan build/$(1)/place/spare_groups.tsv --chains build/$(1)/final/scan_chains.txt \
  --cells "$(SPARE_CELLS)" --region-cells "$(SPARE_REGION_CELLS)" --tie-cell $(SPARE_TIE_CELL) \
  --keepout "$(call spare_keepout,$(1))" --groups "$(4)" --report $(5)

.PHONY: spare-check spare-check-bad
spare-check:
	mkdir -p $(SPARE_CHECK_DIR)
	status=0; \
	$(call spare_check,engine,$(ENGINE_FINAL)/engine.def,$(ENGINE_LEFS),$(SPARE_GROUPS_ENGINE),$(SPARE_CHECK_DIR)/engine.rst) || status=1; \
	$(call spare_check,aisrx,$(AISRX_FINAL)/aisrx.def,$(CHECK_LEFS),$(SPARE_GROUPS_AISRX),$(SPARE_CHECK_DIR)/aisrx.rst) || status=1; \
	exit $$status

# Three copies of the final chip layout, each broken in one way: the first
# group of the plan removed, its first NAND's input A taken off the tie net,
# and its inverter moved 5 um to the left of the first SRAM macro.
SPARE_BAD := build/spares-bad

spare-check-bad:
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	group=$$(awk -F'\t' 'NR == 2 {print $$1}' build/aisrx/place/spare_groups.tsv); test -n "$$group"; \
	macro=$$(awk '$$3 ~ /^RM_IHPSG13_/ {print $$7, $$8; exit}' $(AISRX_FINAL)/aisrx.def); test -n "$$macro"; \
	set -- $$macro; \
	sed "/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_$${group}_/d}" $(AISRX_FINAL)/aisrx.def > $(SPARE_BAD)/group.def; \
	sed "s/ ( spare_$${group}_nand0 A )//" $(AISRX_FINAL)/aisrx.def > $(SPARE_BAD)/input.def; \
	sed "s/^\(    - spare_$${group}_inv0 [^ ]* + PLACED ( \)[0-9]* [0-9]*/\1$$(($$1 - 5000)) $$2/" \
	  $(AISRX_FINAL)/aisrx.def > $(SPARE_BAD)/keepout.def; \
	for bad in group input keepout; do \
	  ! cmp -s $(AISRX_FINAL)/aisrx.def $(SPARE_BAD)/$$bad.def || exit 1; \
	  ! $(call spare_check,aisrx,$(SPARE_BAD)/$$bad.def,$(CHECK_LEFS),$(SPARE_GROUPS_AISRX),$(SPARE_BAD)/$$bad.rst) \
	    > $(SPARE_BAD)/$$bad.log || exit 1; \
	done; \
	grep "^FAIL  groups  *group $$group of the plan is missing from the layout" $(SPARE_BAD)/group.log && \
	grep "^FAIL  inputs tied  *input spare_$${group}_nand0/A floats" $(SPARE_BAD)/input.log && \
	grep "^FAIL  keep-out  *spare_$${group}_inv0 lies inside the keep-out of macro" $(SPARE_BAD)/keepout.log

# BENCH AND MUTANTS
.PHONY: bench mutants ci
bench:
	signoff run signoff/engine.toml --only lock,design,bench,coverage --out build/signoff/bench-engine
	signoff run signoff/aisrx.toml --only lock,design,bench,coverage --out build/signoff/bench-aisrx

MUTANT_JOBS ?= 12

mutants:
	signoff run signoff/engine.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants-engine
	signoff run signoff/aisrx.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants-aisrx

# The checks that every landing must pass.
ci: bench mutants rx-units rx-units-bad ci-flow ci-flow-bad early equivalence floorplan-check xcheck xcheck-bad power-up-rtl power-up-rtl-bad power-up-gate

# PICTURES
# The small pictures in doc/layout/ are made by this target from the routed
# databases and committed, with the chip's placement density beside its layout.
.PHONY: pictures
pictures: build/aisrx/final/aisrx.def build/engine/final/engine.def
	mkdir -p doc/layout
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=build/aisrx/final/aisrx.def PICTURE_SPARES=1 \
	  PICTURE=doc/layout/aisrx_route.png PICTURE_DENSITY=doc/layout/aisrx_density.png PICTURE_RESOLUTION=3.5 \
	  openroad -no_init -exit flow/common/picture.tcl > build/aisrx/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ENGINE_LEFS)" PICTURE_DEF=build/engine/final/engine.def PICTURE_SPARES=1 \
	  PICTURE=doc/layout/engine_route.png PICTURE_RESOLUTION=1.0 \
	  openroad -no_init -exit flow/common/picture.tcl > build/engine/picture.log 2>&1

# SIGN-OFF
# Both levels are rebuilt from the committed files to GDS, the sign-off
# command runs on the engine and then on the chip, and the project's own
# checks run on the final netlists and layouts. The hand-off views are
# written before the sign-off runs, whose rebuilt check compares them with
# the committed ones, and the manifest takes the runs' verdicts after them.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := floorplan-check pad-list-check spare-check scan-shift bist-gate xcheck-final flat-timing clock-skew ir-sum power-ratios antenna-check

.PHONY: signoff xcheck-final
signoff:
	$(MAKE) gds-engine
	$(MAKE) gds-aisrx finish-gds
	status=0; \
	$(MAKE) handoff HANDOFF_SIGNOFF= || status=1; \
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/engine || status=1; \
	signoff run signoff/aisrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/aisrx || status=1; \
	$(MAKE) handoff-manifest || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { status=1; echo "SIGNOFF CHECK FAILED: $$check"; }; \
	done; \
	exit $$status

xcheck-final:
	$(MAKE) xcheck XCHECK_CHIP_NETLIST=build/aisrx/final/aisrx.v XCHECK_ENGINE_NETLIST=build/engine/final/engine.v \
	  XCHECK_DIR=build/xcheck-final

# HAND-OFF VIEWS
# make handoff writes the hand-off set of both levels into build/handoff. It
# reads the final layouts as they stand and never remakes them, so the
# layouts are built first (make signoff does both). The SPEF of each corner
# is the sign-off's own extraction, run on its own whenever a final DEF
# changes, and each corner's Liberty view is timed with it. The manifest
# takes the verdicts of the sign-off runs in HANDOFF_SIGNOFF, and fails if a
# file that a run judged has changed since.
# make handoff-views copies the small views into views/ to be committed, and
# the sign-off's rebuilt check compares them with the ones just built.
HANDOFF_DIR ?= build/handoff
HANDOFF_EXTRACT ?= build/handoff-extract
HANDOFF_RUN ?= $(shell git describe --always --dirty)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist capture
HANDOFF_PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ENGINE_HANDOFF_LEFS := $(HANDOFF_PLATFORM_LEFS)/sg13g2_tech.lef $(HANDOFF_PLATFORM_LEFS)/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/$(ENGINE_SURVIVOR).lef
AISRX_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
AISRX_HANDOFF_LEFS := $(HANDOFF_PLATFORM_LEFS)/sg13g2_tech.lef $(HANDOFF_PLATFORM_LEFS)/sg13g2_stdcell.lef \
  $(HANDOFF_PLATFORM_LEFS)/sg13g2_io.lef $(HANDOFF_PLATFORM_LEFS)/bondpad_70x70.lef \
  $(foreach macro,$(AISRX_SRAMS),$(SRAM_DIR)/lef/$(macro).lef) $(HANDOFF_DIR)/lef/engine.lef
HANDOFF_LAYOUTS := $(foreach level,engine aisrx,build/$(level)/final/$(level).def build/$(level)/final/$(level).gds \
  build/$(level)/final/$(level).v)
HANDOFF_SOURCES := $(HANDOFF_DIR)/sources.tsv
handoff_source = printf '%s\t%s\t%s\n' $(1) $(2) "$(3)" >> $(HANDOFF_SOURCES)

# The stamp reads the DEF itself, so that no rule can remake the layout.
$(HANDOFF_EXTRACT)/%.sha: FORCE
	ls build/$*/final/$*.def > /dev/null
	$(call stamp,build/$*/final/$*.def)

$(HANDOFF_EXTRACT)/%/report.json: $(HANDOFF_EXTRACT)/%.sha
	signoff run signoff/$*.toml --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_EXTRACT)/$*

.PHONY: handoff handoff-manifest handoff-views
handoff: $(HANDOFF_EXTRACT)/engine/report.json $(HANDOFF_EXTRACT)/aisrx/report.json
	ls $(HANDOFF_LAYOUTS) > /dev/null
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,def gds lef lib netlist spef sdc log)
	for level in engine aisrx; do \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/$$level/final/$$level.def $(HANDOFF_DIR)/gds/ || exit 1; \
	  mv $(HANDOFF_DIR)/gds/$$level.v $(HANDOFF_DIR)/netlist/; \
	  mv $(HANDOFF_DIR)/gds/$$level.def $(HANDOFF_DIR)/def/; \
	  $(call handoff_source,def/$$level.def,build/$$level/final/$$level.def,cp); \
	  $(call handoff_source,gds/$$level.gds,build/$$level/final/$$level.gds,cp); \
	  $(call handoff_source,netlist/$$level.v,build/$$level/final/$$level.v,cp); \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_EXTRACT)/$$level/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$${level}_$$corner.spef || exit 1; \
	    $(call handoff_source,spef/$${level}_$$corner.spef,$(HANDOFF_EXTRACT)/$$level/parasitics/$$corner.spef,cp); \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    /usr/bin/python3 scripts/handoff_sdc.py constraints/$$level/$$mode.sdc -o $(HANDOFF_DIR)/sdc/$${level}_$$mode.sdc || exit 1; \
	    $(call handoff_source,sdc/$${level}_$$mode.sdc,constraints/$$level/$$mode.sdc,scripts/handoff_sdc.py); \
	  done; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_view,engine,$$corner,$(ENGINE_HANDOFF_LEFS),$(ENGINE_SURVIVOR),,constraints/engine/views.sdc,$(HANDOFF_DIR)); \
	  $(call handoff_source,lib/engine_$$corner.lib,build/engine/final/engine.def,flow/common/views.tcl with spef/engine_$$corner.spef and constraints/engine/views.sdc); \
	done
	$(call handoff_source,lef/engine.lef,build/engine/final/engine.def,flow/common/views.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_view,aisrx,$$corner,$(AISRX_HANDOFF_LEFS),$(AISRX_SRAMS),$(HANDOFF_DIR)/lib/engine_$$corner.lib,constraints/aisrx/func.sdc,$(HANDOFF_DIR)); \
	  $(call handoff_source,lib/aisrx_$$corner.lib,build/aisrx/final/aisrx.def,flow/common/views.tcl with spef/aisrx_$$corner.spef and constraints/aisrx/func.sdc); \
	done
	$(call handoff_source,lef/aisrx.lef,build/aisrx/final/aisrx.def,flow/common/views.tcl)
	$(MAKE) --no-print-directory handoff-manifest

handoff-manifest:
	/usr/bin/python3 scripts/handoff_manifest.py --sources $(HANDOFF_SOURCES) --run $(HANDOFF_RUN) \
	  $(if $(HANDOFF_SIGNOFF),--signoff engine $(HANDOFF_SIGNOFF)/engine --signoff aisrx $(HANDOFF_SIGNOFF)/aisrx) \
	  -o $(HANDOFF_DIR)/manifest.json

# The chip's GDS as a sign-off run that judged another file would give it.
.PHONY: handoff-manifest-bad
handoff-manifest-bad:
	ls $(HANDOFF_SOURCES) > /dev/null
	mkdir -p build/handoff-bad/aisrx
	printf '{"verdict": "PASS", "inputs": {"build/aisrx/final/aisrx.gds": "%064d"}}\n' 0 > build/handoff-bad/aisrx/report.json
	! /usr/bin/python3 scripts/handoff_manifest.py --sources $(HANDOFF_SOURCES) --run bad --root $(HANDOFF_DIR) \
	  --signoff aisrx build/handoff-bad/aisrx -o build/handoff-bad/manifest.json > build/handoff-bad/manifest.log
	grep "^FAIL  build/aisrx/final/aisrx.gds has changed since sign-off run aisrx judged it" build/handoff-bad/manifest.log

handoff-views:
	ls $(HANDOFF_DIR)/manifest.json > /dev/null
	mkdir -p views
	cp $(HANDOFF_DIR)/lef/*.lef $(HANDOFF_DIR)/lib/*.lib $(HANDOFF_DIR)/sdc/*.sdc views/

# RELEASE CHECK
# make release-check RELEASE=name clones this repository at the layout commit
# of releases/name.json into build/, builds both levels there with the clone's
# own build folder, and holds the final DEF and GDS of each level to the
# record. A clone that is already at that commit is built again only where
# make finds it out of date. RELEASE_BUILD_FLAGS goes to the clone's make.
# make release-record RELEASE=name writes the record from the hand-off
# manifest.
RELEASE_RECORD = releases/$(RELEASE).json
RELEASE_DIR = build/release-$(RELEASE)
RELEASE_CLONE = $(RELEASE_DIR)/checkout
RELEASE_BUILD_FLAGS ?=
RELEASE_LAYOUTS = $(foreach level,engine aisrx,$(RELEASE_CLONE)/build/$(level)/final/$(level).def \
  $(RELEASE_CLONE)/build/$(level)/final/$(level).gds)
# The clone runs as whoever calls make, whatever owns this checkout, and its
# make takes no flags from this one.
release_git = git -c safe.directory='*' -C $(RELEASE_CLONE)
release_make = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(RELEASE_CLONE) $(RELEASE_BUILD_FLAGS)

.PHONY: release-check release-check-bad release-record release-name
release-name:
	@test -n "$(RELEASE)" || { echo "give RELEASE=name, with its record in releases/"; exit 1; }

release-check: release-name
	ls $(RELEASE_RECORD) > /dev/null
	mkdir -p $(RELEASE_DIR)
	commit=$$(/usr/bin/python3 scripts/release.py commit $(RELEASE_RECORD)) || exit 1; \
	test -d $(RELEASE_CLONE)/.git || git -c safe.directory='*' -c init.defaultBranch=main clone --quiet --no-local --no-checkout $(CURDIR) $(RELEASE_CLONE) || exit 1; \
	$(release_git) checkout --quiet --detach $$commit || exit 1; \
	test -z "$$($(release_git) status --porcelain)" || { echo "RELEASE CHECK FAIL: $(RELEASE_CLONE) has local changes"; exit 1; }; \
	echo "release $(RELEASE): layout of commit $$commit in $(RELEASE_CLONE), log in $(RELEASE_DIR)/build.log"
	$(release_make) gds-engine > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	$(release_make) gds-aisrx finish-gds >> $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	/usr/bin/python3 scripts/release.py check $(RELEASE_RECORD) --root $(RELEASE_CLONE) > $(RELEASE_DIR)/check.log; \
	  status=$$?; cat $(RELEASE_DIR)/check.log; exit $$status

# One standard cell of the rebuilt engine moved by one site, in its DEF and in
# its GDS, must fail. The files are held to a record of the rebuilt layout
# itself, in which the chip's files are unchanged and must still pass, so
# that the failure comes from the move alone whatever the release's record
# holds. The layout is not built again.
RELEASE_BAD = $(RELEASE_DIR)/bad

release-check-bad: release-name
	ls $(RELEASE_LAYOUTS) > /dev/null
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)/build/engine/final $(RELEASE_BAD)/build/aisrx/final
	/usr/bin/python3 scripts/release.py record --layout $(RELEASE_CLONE) --release rebuilt-$(RELEASE) \
	  --commit $$($(release_git) rev-parse HEAD) -o $(RELEASE_BAD)/rebuilt.json
	ln -s $(abspath $(RELEASE_CLONE))/build/aisrx/final/aisrx.def $(abspath $(RELEASE_CLONE))/build/aisrx/final/aisrx.gds \
	  $(RELEASE_BAD)/build/aisrx/final/
	klayout -b -r scripts/move_cell.py \
	  -rd def_in=$(RELEASE_CLONE)/build/engine/final/engine.def -rd def_out=$(RELEASE_BAD)/build/engine/final/engine.def \
	  -rd gds_in=$(RELEASE_CLONE)/build/engine/final/engine.gds -rd gds_out=$(RELEASE_BAD)/build/engine/final/engine.gds
	! /usr/bin/python3 scripts/release.py check $(RELEASE_BAD)/rebuilt.json --root $(RELEASE_BAD) > $(RELEASE_BAD)/check.log
	cat $(RELEASE_BAD)/check.log
	grep "^FAIL  def/engine.def: SHA-256 [0-9a-f]* differs from the release's" $(RELEASE_BAD)/check.log
	grep -E "^FAIL  gds/engine.gds: (content )?SHA-256 [0-9a-f]* (without the BGNLIB and BGNSTR dates )?differs from the release's" \
	  $(RELEASE_BAD)/check.log
	grep "^PASS  gds/aisrx.gds: " $(RELEASE_BAD)/check.log
	grep "^RELEASE CHECK FAIL rebuilt-$(RELEASE): 2 of 4 " $(RELEASE_BAD)/check.log

release-record: release-name
	ls $(HANDOFF_DIR)/manifest.json > /dev/null
	/usr/bin/python3 scripts/release.py record --manifest $(HANDOFF_DIR)/manifest.json --release $(RELEASE) -o $(RELEASE_RECORD)

# POWER REPORTS
# runs/power_full.rst, power_idle.rst and power_partial.rst, with the drop map
# beside them, are written from the outputs of power-ratios, power-breakdown
# and ir-sum and from both sign-off runs, all read as they stand. Run those
# first, then make power-reports RUN=name.
POWER_REPORTS_DIR ?= runs
# Changes under runs/ alone, such as earlier records, do not mark the commit dirty.
POWER_REPORTS_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' || echo -dirty)
POWER_REPORTS_IR_SUM ?= $(ANALYSIS_DIR)/ir/sum.json
# $(call power_reports,RUN,CHIP_RUN,OUT_DIR)
power_reports = /usr/bin/python3 scripts/power_reports.py --run $(1) --commit $(POWER_REPORTS_COMMIT) \
  --power $(POWER_FINAL_DIR) --engine $(IR_ENGINE_RUN) --chip $(2) --ir-sum $(POWER_REPORTS_IR_SUM) --out $(3)

.PHONY: power-reports power-reports-bad
power-reports:
	@test -n "$(RUN)" || { echo "make power-reports needs RUN=name, the run that the records give"; exit 1; }
	$(call power_reports,$(RUN),$(IR_CHIP_RUN),$(POWER_REPORTS_DIR))

# The chip's sign-off folder without its report.json must stop every record.
POWER_REPORTS_BAD := build/power-reports-bad

power-reports-bad:
	ls $(IR_CHIP_RUN)/report.json $(IR_CHIP_RUN)/ir > /dev/null
	rm -rf $(POWER_REPORTS_BAD)
	mkdir -p $(POWER_REPORTS_BAD)/chip
	ln -s $(abspath $(IR_CHIP_RUN))/ir $(POWER_REPORTS_BAD)/chip/ir
	! $(call power_reports,bad,$(POWER_REPORTS_BAD)/chip,$(POWER_REPORTS_BAD)/out) > $(POWER_REPORTS_BAD)/reports.log
	cat $(POWER_REPORTS_BAD)/reports.log
	grep "^POWER REPORTS FAIL: $(POWER_REPORTS_BAD)/chip/report.json is missing" $(POWER_REPORTS_BAD)/reports.log
	test ! -e $(POWER_REPORTS_BAD)/out
