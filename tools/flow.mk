# TOOLS
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
THREADS := 4

PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_DIR := $(PDK_LIBS)/sg13g2_stdcell
SRAM_DIR := $(PDK_LIBS)/sg13g2_sram
IO_DIR := $(PDK_LIBS)/sg13g2_io

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,LIBS,LEFS,BLACKBOXES)
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|ERROR" $(2)/synth.log || true
endef

# PLACE AND ROUTE
# The clock tree hook builds buffer trees (laypnr's -no_inverters), and the
# flow's own tree step then only keeps them (-keep_tree): without it the
# step would build every tree again from the clock sources. The trees aim at
# 0.2 ns of slew at the slow corner (-max_slew) in place of laypnr's 84 ps
# from the libraries, which gives at most 0.12 ns at typical (limit 0.15 ns).
CLOCK_TREE_OPTIONS := -no_inverters -max_slew 0.2
CLOCK_TREE_STEP := -keep_tree

# $(call orfs,LEVEL,TARGETS..) runs the stock flow with the level's config.
ORFS_RESULTS = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  FLOW_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/build/$(1) ENGINE_VIEWS=$(CURDIR)/build/engine/views \
	  CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" CTS_ARGS="$(CLOCK_TREE_STEP)" \
	  WORK_HOME=$(CURDIR)/build/$(1)/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v \
	  -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc \
	  $(2)
endef

# $(call orfs_start,LEVEL,SDC) puts the netlist and constraints where the flow's first stage reads them.
define orfs_start
	rm -rf build/$(1)/orfs build/$(1)/place
	mkdir -p $(ORFS_RESULTS)
	cp build/$(1)/synth/$(1).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(2) $(ORFS_RESULTS)/1_2_yosys.sdc
endef

# ROUTE AND GDS
ROUTE_THREADS := 6

# $(call orfs_route,LEVEL) takes the placed level through the clock tree,
# global and detailed routing and fill.
define orfs_route
	$(call orfs,$(1),route NUM_CORES=$(ROUTE_THREADS))
endef

# $(call orfs_final,LEVEL,OUT_DIR,ECO_MODES) writes the final database, DEF,
# netlist, parasitics and merged GDS, runs the ECO for each mode, and copies
# the result to OUT_DIR.
define orfs_final
	$(call orfs,$(1),finish NUM_CORES=$(ROUTE_THREADS))
	$(call orfs_eco,$(1),$(3))
	mkdir -p $(2)
	for ext in def gds v spef sdc; do cp $(ORFS_RESULTS)/6_final.$$ext $(2)/$(1).$$ext; done
	for corner in slow typ fast; do cp $(ORFS_RESULTS)/6_final_$$corner.spef $(2)/$(1)_$$corner.spef; done
endef


# EQUIVALENCE
.PHONY: eqcheck
eqcheck: equivalence

# $(call equivalence,LEVEL,RTL_FILES,LIBS,BLACKBOXES,NETLIST,CLOCKS,HELD,SCAN_OUTPUTS).
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. HELD inputs (scan
# enable and test mode) are tied low, and the scan outputs, which the RTL ties
# low and the stitched netlist drives from its chains, leave both sides. The
# checker takes pad cells for boxes, so both sides read the signal pads as
# buffers, through which the held inputs reach the core.
define equivalence
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
	  $(addprefix --remove-port ,$(8)) --findings build/$(1)/eqcheck/in/ref.findings -o build/$(1)/eqcheck/in/ref.v $(2) \
	  > build/$(1)/eqcheck/ref.log 2>&1
	$(if $(8),/usr/bin/python3 scripts/drop_outputs.py $(5) --module $(1) $(addprefix --port ,$(8)) \
	  -o build/$(1)/eqcheck/in/net.v,cp $(5) build/$(1)/eqcheck/in/net.v)
	/usr/bin/python3 scripts/pad_buffers.py build/$(1)/eqcheck/in/ref.v -o build/$(1)/eqcheck/in/ref.v
	/usr/bin/python3 scripts/pad_buffers.py build/$(1)/eqcheck/in/net.v -o build/$(1)/eqcheck/in/net.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(3)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
	  $(if $(word 2,$(6)),"control_rule: off") \
	  $(if $(7),"constants: {$(subst |, ,$(subst $(space),$(comma)|,$(foreach input,$(7),$(input):|0)))}") \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > build/$(1)/eqcheck/job.yaml
	cd $$(realpath build/$(1)/eqcheck) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
space := $(subst ,, )

# FLOW CHECKS
# $(call flow_checks,LEVEL,ODB,SDC,LIBS): legality, constraints and supplies of
# a placed stage; a constraint that matches nothing is only a warning of the
# timer, so its messages are counted from the log.
define flow_checks
	CHECK_LIBS="$(4)" CHECK_ODB=$(2) CHECK_SDC=$(3) $(ROUTER) -no_init -exit flow/common/checks.tcl \
	  > build/$(1)/checks.log 2>&1 || { grep -v "^read " build/$(1)/checks.log | tail -40; exit 1; }
	! grep -E "not found|does nothing" build/$(1)/checks.log
	grep "flow checks" build/$(1)/checks.log
endef

# The engine's placed database with one scan flop's clock pin taken off its
# net must fail the flow checks, naming that flop's pin as unclocked.
FLOW_CHECKS_BAD := build/ci-flow-bad

.PHONY: ci-flow-bad
ci-flow-bad: place-engine
	rm -rf $(FLOW_CHECKS_BAD)
	mkdir -p $(FLOW_CHECKS_BAD)
	CHECK_ODB=$(call ORFS_RESULTS,engine)/3_5_place_dp.odb BAD_ODB=$(FLOW_CHECKS_BAD)/engine.odb \
	  BAD_REGISTER=$(FLOW_CHECKS_BAD)/register.txt $(ROUTER) -no_init -exit scripts/unclocked_bad.tcl \
	  > $(FLOW_CHECKS_BAD)/unclocked.log 2>&1 || { tail -20 $(FLOW_CHECKS_BAD)/unclocked.log; exit 1; }
	! CHECK_LIBS="$(ENGINE_LIBS)" CHECK_ODB=$(FLOW_CHECKS_BAD)/engine.odb CHECK_SDC=constraints/engine/flow.sdc \
	  $(ROUTER) -no_init -exit flow/common/checks.tcl > $(FLOW_CHECKS_BAD)/checks.log 2>&1
	grep -F "unclocked register pin $$(cat $(FLOW_CHECKS_BAD)/register.txt)/CLK" $(FLOW_CHECKS_BAD)/checks.log
	grep "^flow checks: [1-9]" $(FLOW_CHECKS_BAD)/checks.log

# ECO
# $(call orfs_eco,LEVEL,MODES) runs flow/common/eco.tcl on the final database
# once for each mode, the functional and shift ones with setup repair, and the
# final stage after each. Mode shift needs setup repair because the tester's
# latest change of scan_en leaves the falling-edge flops 4 ns. Hold repair
# pads only the ends that miss the margin (laypnr's -hold_missed_only), since
# by default it also pads ends that meet it narrowly, hundreds of scan paths
# in mode capture.
ECO_HOLD_OPTIONS := -hold_missed_only
define orfs_eco
	for mode in $(2); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    FLOW_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/build/$(1) ENGINE_VIEWS=$(CURDIR)/build/engine/views \
	    WORK_HOME=$(CURDIR)/build/$(1)/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ROUTE_THREADS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$mode \
	    ECO_SDC=$(CURDIR)/constraints/$(1)/$$mode.sdc ECO_SETUP=$$(case $$mode in (func|shift) echo 1;; (*) echo 0;; esac) \
	    ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	    run > /dev/null; \
	  grep -q "ECO $$mode: routed database written" build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base/7_eco_$$mode.log || exit 1; \
	  $(call orfs,$(1),finish NUM_CORES=$(ROUTE_THREADS)) || exit 1; \
	done
endef

# $(call orfs_final_timing,LEVEL,MODES) reads the final database once for each
# mode as the ECO does, and writes its worst ends to build/LEVEL/route/final_MODE.rpt
# without repairing.
define orfs_final_timing
	for mode in $(2); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    FLOW_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/build/$(1) ENGINE_VIEWS=$(CURDIR)/build/engine/views \
	    WORK_HOME=$(CURDIR)/build/$(1)/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ROUTE_THREADS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=8_timing_$$mode \
	    ECO_SDC=$(CURDIR)/constraints/$(1)/$$mode.sdc ECO_SETUP=0 ECO_REPORT_ONLY=1 \
	    ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	    run > /dev/null; \
	  grep -q "ECO $$mode: report written" build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base/8_timing_$$mode.log || exit 1; \
	done
endef

# TIMING VIEWS
VIEW_THREADS := 2
HANDOFF_THREADS := $(VIEW_THREADS)

# $(call write_view,LEVEL,CORNER,LEFS,SRAMS,BLOCK_LIBS,SDC,DEF,SPEF,LIB,LEF,LOG,NOTE)
# writes the Liberty view LIB and the abstract LEF of the routed DEF with the
# parasitics SPEF, in one session with that corner alone. The router's stamp
# on the first line of each gives way to NOTE.
define write_view
VIEW_CORNER=$(2) VIEW_LEFS="$(3)" VIEW_SRAMS="$(4)" VIEW_BLOCK_LIBS="$(5)" \
  VIEW_DEF=$(7) VIEW_SDC=$(6) VIEW_SPEF=$(8) VIEW_LIB=$(9).raw VIEW_LEF=$(10).raw \
  $(ROUTER) -no_init -threads $(VIEW_THREADS) -exit flow/common/views.tcl > $(11) 2>&1 \
  && grep -q "^views of $(1) at $(2) written" $(11) \
  && sed '1{/^\/\* generated-by: /!q1;s|.*|/* $(12) */|}' $(9).raw > $(9) \
  && sed '1{/^# generated-by: /!q1;s|.*|# $(12)|}' $(10).raw > $(10) \
  && rm $(9).raw $(10).raw \
  || { tail -20 $(11); exit 1; }
endef

# HAND-OFF VIEWS
HANDOFF_NOTE := Generated by make handoff (flow/common/views.tcl) from the routed layout and the sign-off parasitics. Do not edit.

# $(call handoff_view,LEVEL,CORNER,LEFS,SRAMS,BLOCK_LIBS,SDC,OUT_DIR[,DEF]) writes
# OUT_DIR/lib/LEVEL_CORNER.lib and OUT_DIR/lef/LEVEL.lef from the final DEF (or DEF)
# and OUT_DIR/spef/LEVEL_CORNER.spef.
define handoff_view
$(call write_view,$(1),$(2),$(3),$(4),$(5),$(6),$(if $(8),$(8),build/$(1)/final/$(1).def),$(7)/spef/$(1)_$(2).spef,$(7)/lib/$(1)_$(2).lib,$(7)/lef/$(1).lef,$(7)/log/$(1)_$(2).log,$(HANDOFF_NOTE))
endef

# $(call orfs_in,FOLDER,LEVEL,TARGETS..) runs the stock flow with the level's
# config in a work folder of its own, FOLDER/orfs, for a stage that starts
# from another run's database (the ECO of release 1.3).
define orfs_in
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	  FLOW_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/$(1) ENGINE_VIEWS=$(CURDIR)/build/engine/views \
	  WORK_HOME=$(CURDIR)/$(1)/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ROUTE_THREADS) \
	  $(3)
endef

# The ECO's hook that keeps its nets to the layers below the held ones.
ECO_LAYERS_TCL := tools/eco/layers.tcl

# $(call orfs_in_timing,FOLDER,LEVEL,MODES) reads the final database of a work
# folder of its own once for each mode, as orfs_final_timing does, and writes
# FOLDER/route/final_MODE.rpt.
define orfs_in_timing
	for mode in $(3); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	    FLOW_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/$(1) ENGINE_VIEWS=$(CURDIR)/build/engine/views \
	    WORK_HOME=$(CURDIR)/$(1)/orfs OPENROAD_EXE=$(ROUTER) NUM_CORES=$(ROUTE_THREADS) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=8_timing_$$mode \
	    ECO_SDC=$(CURDIR)/constraints/$(2)/$$mode.sdc ECO_SETUP=0 ECO_REPORT_ONLY=1 \
	    ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	    run > /dev/null; \
	  grep -q "ECO $$mode: report written" $(1)/orfs/logs/ihp-sg13g2/$(2)/base/8_timing_$$mode.log || exit 1; \
	done
endef

# $(call changed_cone,FOLDER,OLD_NETLIST,NEW_NETLIST,RTL_FILES,LIBS,CLOCKS,HELD)
# compares two synthesized netlists of the chip register by register: the old
# one is written as the reference (with the RTL files that declare its
# blocks), and the registers whose next state differs go to FOLDER/changed.txt.
define changed_cone
	rm -rf $(1)/check
	mkdir -p $(1)/check/in
	$(SYNTHESIS) ref --top aisrx $(addprefix --lib ,$(5)) --blackbox engine --findings $(1)/check/in/ref.findings \
	  -o $(1)/check/in/ref.v $(4) $(2) > $(1)/check/ref.log 2>&1 || { tail -5 $(1)/check/ref.log; exit 1; }
	cp $(3) $(1)/check/in/net.v
	/usr/bin/python3 scripts/pad_buffers.py $(1)/check/in/ref.v -o $(1)/check/in/ref.v
	/usr/bin/python3 scripts/pad_buffers.py $(1)/check/in/net.v -o $(1)/check/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: aisrx" \
	  "verilog_design2_top: aisrx" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
	  "control_rule: off" \
	  "constants: {$(subst |, ,$(subst $(space),$(comma)|,$(foreach input,$(7),$(input):|0)))}" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > $(1)/check/job.yaml
	cd $$(realpath $(1)/check) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "CHANGED CONE FAIL: the netlists are equal"; exit 1; }
	/usr/bin/python3 tools/eco/changed_points.py $(1)/check/report.json $(1)/changed.txt
endef
