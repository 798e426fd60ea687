# PROJECT ANALYSES
# make -f Makefile -f tools/analysis.mk flat-timing scan-enable-timing clock-skew ir-sum power-ratios
# Each has a *-bad target that shows it failing on a spoiled input.
# Flat timing and the clock report read what the sign-off timed: each level's
# netlist and its parasitics of each corner from its sign-off run.
ANALYSIS_DIR ?= build/analysis
ANALYSIS_SIGNOFF ?= build/signoff
ANALYSIS_CHIP_NETLIST ?= $(ANALYSIS_SIGNOFF)/aisrx/layout/final.v
ANALYSIS_CHIP_SPEF ?= $(ANALYSIS_SIGNOFF)/aisrx/parasitics/{corner}.spef
ANALYSIS_CHIP_DEF ?= build/aisrx/final/aisrx.def
ANALYSIS_ENGINE_NETLIST ?= $(ANALYSIS_SIGNOFF)/engine/layout/final.v
ANALYSIS_ENGINE_SPEF ?= $(ANALYSIS_SIGNOFF)/engine/parasitics/{corner}.spef
ANALYSIS_ENGINE_LEF ?= build/engine/views/engine.lef
ANALYSIS_MODES ?= func shift bist capture
ANALYSIS_SETUP_MARGIN ?= 0.10
ANALYSIS_HOLD_MARGIN ?= 0.05
ANALYSIS_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
ANALYSIS_CLOCKS ?= propagated
ANALYSIS_PATHS ?= 10
ANALYSIS_ENDS_FILE ?=
IR_ENGINE_RUN ?= build/signoff/engine
IR_CHIP_RUN ?= build/signoff/aisrx

POWER_FINAL_CHIP_NETLIST ?= build/aisrx/final/aisrx.v
POWER_FINAL_ENGINE_NETLIST ?= build/engine/final/engine.v
POWER_FINAL_CHIP_SPEF ?= build/aisrx/final/aisrx.spef
POWER_FINAL_ENGINE_SPEF ?= build/engine/final/engine.spef
include tools/power_sim.mk

.PHONY: flat-timing flat-timing-bad clock-skew clock-skew-bad ir-sum ir-sum-bad power-ratios power-ratios-bad power-breakdown power-breakdown-bad

# PLACEMENT ESTIMATE
# Until the chip is routed, ANALYSIS_CHIP_SPEF=$(ANALYSIS_DIR)/estimate/aisrx.spef
# with the placed DEF and netlist gives a flat view, and ANALYSIS_CLOCKS=ideal
# stands in for the missing clock tree.
ANALYSIS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(ANALYSIS_ENGINE_LEF)

# The DEF is read as it stands and never remade from here, because remaking a
# placement clears the level's whole flow folder.
$(ANALYSIS_DIR)/estimate/aisrx.spef: FORCE
	ls $(ANALYSIS_CHIP_DEF) $(ANALYSIS_LEFS) > /dev/null
	mkdir -p $(@D)
	FLAT_ESTIMATE_DEF=$(ANALYSIS_CHIP_DEF) FLAT_ESTIMATE_SPEF=$@ FLAT_LEFS="$(ANALYSIS_LEFS)" \
	  $(ROUTER) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -20 $(@D)/estimate.log; exit 1; }

# FLAT VIEW
# Both levels' netlists and parasitics, one corner and one mode a session.
# {corner} in a SPEF path stands for the session's corner, so that the
# sign-off's own extraction of each corner can be read
# (ANALYSIS_ENGINE_SPEF=build/signoff/engine/parasitics/{corner}.spef).
# $(call flat_session,SCRIPT,MODE,CORNER,OUT_DIR,CHIP_NETLIST)
ANALYSIS_INPUTS = $(ANALYSIS_CHIP_NETLIST) $(ANALYSIS_CHIP_SPEF) $(ANALYSIS_ENGINE_NETLIST) $(ANALYSIS_ENGINE_SPEF)
ANALYSIS_BUILT = $(filter $(ANALYSIS_DIR)/%,$(ANALYSIS_INPUTS))
ANALYSIS_FILES = $(sort $(foreach corner,$(ANALYSIS_CORNERS),$(subst {corner},$(corner),$(ANALYSIS_INPUTS))))

flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=constraints/aisrx/$(2).sdc FLAT_OUT=$(4) \
  FLAT_SETUP_MARGIN=$(ANALYSIS_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(ANALYSIS_HOLD_MARGIN) \
  FLAT_CLOCKS=$(ANALYSIS_CLOCKS) FLAT_PATHS=$(ANALYSIS_PATHS) FLAT_ENDS_FILE=$(ANALYSIS_ENDS_FILE) FLAT_CHIP_NETLIST=$(5) \
  FLAT_CHIP_SPEF=$(subst {corner},$(3),$(ANALYSIS_CHIP_SPEF)) FLAT_ENGINE_NETLIST=$(ANALYSIS_ENGINE_NETLIST) \
  FLAT_ENGINE_SPEF=$(subst {corner},$(3),$(ANALYSIS_ENGINE_SPEF)) $(ROUTER) -no_init -threads $(THREADS) -exit $(1)

# $(call flat_sessions,SCRIPT,FOLDER,TAG) runs every mode and corner, prints
# each session's verdict and fails at the end if any failed or stopped.
define flat_sessions
	ls $(ANALYSIS_FILES) > /dev/null
	mkdir -p $(2)
	rm -f $(2)/summary.txt
	status=0; \
	for mode in $(ANALYSIS_MODES); do for corner in $(ANALYSIS_CORNERS); do \
	  out=$(2)/$$mode/$$corner; mkdir -p $$out; \
	  $(call flat_session,$(1),$$mode,$$corner,$$out,$(ANALYSIS_CHIP_NETLIST)) > $$out/session.log 2>&1 || status=1; \
	  grep "^$(3) " $$out/session.log >> $(2)/summary.txt || { status=1; \
	    echo "$(3) $$mode $$corner FAIL: the session stopped, see $$out/session.log" >> $(2)/summary.txt; }; \
	done; done; cat $(2)/summary.txt; exit $$status
endef

flat-timing: $(ANALYSIS_BUILT)
	$(call flat_sessions,scripts/flat_timing.tcl,$(ANALYSIS_DIR)/flat,FLAT)

# ENGINE PORTS
# Worst slack through each engine pin, flat and through the engine's views as
# the chip's sign-off times them, in every mode at slow and fast, merged into
# one table by port.
PORTS_DIR := $(ANALYSIS_DIR)/ports

.PHONY: engine-ports
engine-ports: $(ANALYSIS_BUILT)
	ls $(ANALYSIS_FILES) build/engine/views/engine_slow.lib build/engine/views/engine_fast.lib > /dev/null
	status=0; \
	for mode in $(ANALYSIS_MODES); do for corner in $(ANALYSIS_CORNERS); do for view in flat view; do \
	  out=$(PORTS_DIR)/$$mode/$$corner/$$view; mkdir -p $$out; \
	  PORTS_VIEW=$$view PORTS_OUT=$$out PORTS_ENGINE_LIB=build/engine/views/engine_$${corner%%_*}.lib \
	    $(call flat_session,scripts/boundary_ports.tcl,$$mode,$$corner,$$out,$(ANALYSIS_CHIP_NETLIST)) \
	    > $$out/session.log 2>&1 || { status=1; echo "PORTS $$mode $$corner $$view FAIL: see $$out/session.log"; }; \
	done; done; done; \
	test $$status = 0 && /usr/bin/python3 scripts/port_table.py --runs $(PORTS_DIR) --modes $(ANALYSIS_MODES) \
	  --corners $(ANALYSIS_CORNERS) -o $(PORTS_DIR)/ports.tsv

# The clock structure is also judged in mode capture, where the lane and SPI
# registers run on clk.
clock-skew: ANALYSIS_MODES = func shift bist capture
clock-skew: $(ANALYSIS_BUILT)
	$(call flat_sessions,scripts/clock_skew.tcl,$(ANALYSIS_DIR)/skew,SKEW)

# SPOILED NETLISTS
# $(call engine_pin,NETLIST,ENGINE,PIN,NET,CELLS) prints NETLIST with one pin of
# one engine instance moved to NET. CELLS is then a chain of delay cells from
# the pin's old net to NET, or empty.
define engine_pin
	awk -v engine='g_engine[$(2)].u_engine ' -v pin='.$(3)(' -v net="$(4)" -v cells=$(5) ' \
	  /^ *engine / && index($$0, engine) { inside = 1 } \
	  inside && index($$0, pin) { \
	    start = index($$0, pin) + length(pin); rest = substr($$0, start); \
	    old = substr(rest, 1, index(rest, ")") - 1); \
	    $$0 = substr($$0, 1, start - 1) net substr(rest, index(rest, ")")) } \
	  inside && /\);/ { inside = 0 } \
	  /^endmodule/ && old != "" { \
	    for (i = 0; i < cells; i++) \
	      printf " sg13g2_dlygate4sd3_1 flat_bad_%d (.A(%s), .X(%s));\n", i, i ? "flat_bad_net_" i : old, \
	        i == cells - 1 ? net : "flat_bad_net_" i + 1 } \
	  { print } \
	  END { if (old == "") exit 1 }' $(1)
endef

# Eight delay cells ahead of an engine's msg_ready must show up as a failing
# boundary path.
FLAT_BAD := $(ANALYSIS_DIR)/flat-bad

flat-timing-bad: $(ANALYSIS_BUILT)
	mkdir -p $(FLAT_BAD)
	$(call engine_pin,$(ANALYSIS_CHIP_NETLIST),0,msg_ready,flat_bad_net_8,8) > $(FLAT_BAD)/aisrx.v
	! $(call flat_session,scripts/flat_timing.tcl,func,slow_1p08V_125C,$(FLAT_BAD),$(FLAT_BAD)/aisrx.v) \
	  > $(FLAT_BAD)/session.log 2>&1
	grep "^FLAT func slow_1p08V_125C .* FAIL" $(FLAT_BAD)/session.log
	grep -m1 "flat_bad_7/X" $(FLAT_BAD)/boundary_setup.rpt

# With one engine's clock pin tied low, its registers lose their clock.
SKEW_BAD := $(ANALYSIS_DIR)/skew-bad

clock-skew-bad: $(ANALYSIS_BUILT)
	mkdir -p $(SKEW_BAD)
	$(call engine_pin,$(ANALYSIS_CHIP_NETLIST),1,clk,1'b0,0) > $(SKEW_BAD)/aisrx.v
	! $(call flat_session,scripts/clock_skew.tcl,func,slow_1p08V_125C,$(SKEW_BAD),$(SKEW_BAD)/aisrx.v) \
	  > $(SKEW_BAD)/session.log 2>&1
	grep "^SKEW func slow_1p08V_125C FAIL .*no clocked register in u_core.g_engine\[1\]" $(SKEW_BAD)/session.log
	grep "^SKEW func slow_1p08V_125C FAIL .*[0-9][0-9]* register clock pins that no clock reaches" $(SKEW_BAD)/session.log

# SCAN ENABLE
# Setup and hold from the scan_en port to the test enable of every scan flop
# and clock gate in mode shift, at every corner: flat across the chip and
# both engines, and in the engine alone against its own budget.
SCAN_ENABLE_DIR := $(ANALYSIS_DIR)/scan_enable
SCAN_ENABLE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: scan-enable-timing scan-enable-timing-bad
scan-enable-timing: $(ANALYSIS_BUILT)
	ls $(sort $(foreach corner,$(SCAN_ENABLE_CORNERS),$(subst {corner},$(corner),$(ANALYSIS_INPUTS)))) > /dev/null
	mkdir -p $(SCAN_ENABLE_DIR)
	rm -f $(SCAN_ENABLE_DIR)/summary.txt
	status=0; \
	for level in aisrx engine; do for corner in $(SCAN_ENABLE_CORNERS); do \
	  out=$(SCAN_ENABLE_DIR)/$$level/$$corner; mkdir -p $$out; \
	  SCAN_LEVEL=$$level $(call flat_session,scripts/scan_enable_timing.tcl,shift,$$corner,$$out,$(ANALYSIS_CHIP_NETLIST)) \
	    > $$out/session.log 2>&1 || status=1; \
	  grep "^SCAN_EN " $$out/session.log >> $(SCAN_ENABLE_DIR)/summary.txt || { status=1; \
	    echo "SCAN_EN $$level shift $$corner FAIL: the session stopped, see $$out/session.log" >> $(SCAN_ENABLE_DIR)/summary.txt; }; \
	done; done; cat $(SCAN_ENABLE_DIR)/summary.txt; exit $$status

# With one engine's scan_en pin tied low, its flops and clock gates are no
# longer reached from the port.
SCAN_ENABLE_BAD := $(ANALYSIS_DIR)/scan-enable-bad

scan-enable-timing-bad: $(ANALYSIS_BUILT)
	mkdir -p $(SCAN_ENABLE_BAD)
	$(call engine_pin,$(ANALYSIS_CHIP_NETLIST),1,scan_en,1'b0,0) > $(SCAN_ENABLE_BAD)/aisrx.v
	! SCAN_LEVEL=aisrx $(call flat_session,scripts/scan_enable_timing.tcl,shift,slow_1p08V_125C,$(SCAN_ENABLE_BAD),$(SCAN_ENABLE_BAD)/aisrx.v) \
	  > $(SCAN_ENABLE_BAD)/session.log 2>&1
	grep "^SCAN_EN aisrx shift slow_1p08V_125C FAIL (setup reaches [0-9]* of [0-9]* flops" $(SCAN_ENABLE_BAD)/session.log

# SUMMED IR DROP
ir-sum:
	mkdir -p $(ANALYSIS_DIR)/ir
	/usr/bin/python3 scripts/ir_sum.py --engine $(IR_ENGINE_RUN) --chip $(IR_CHIP_RUN) --out $(ANALYSIS_DIR)/ir/sum.json \
	  > $(ANALYSIS_DIR)/ir/sum.txt; status=$$?; cat $(ANALYSIS_DIR)/ir/sum.txt; exit $$status

# The chip's results are made up with 30 mV of drop at both engines, which
# with the engine's own drop is over the limit on every rail.
IR_BAD := $(ANALYSIS_DIR)/ir-bad

ir-sum-bad:
	ls $(IR_ENGINE_RUN)/report.json $(IR_ENGINE_RUN)/ir/VDD.voltage.csv $(IR_ENGINE_RUN)/ir/VSS.voltage.csv
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)/chip/ir
	cp $(IR_ENGINE_RUN)/report.json $(IR_BAD)/chip/
	cp $(IR_ENGINE_RUN)/ir/VDD.log $(IR_ENGINE_RUN)/ir/VSS.log $(IR_BAD)/chip/ir/
	printf '%s\n' "Instance,Terminal,Layer,X location,Y location,Voltage" \
	  "u_core.g_engine[0].u_engine,VDD,TopMetal1,900.0,1200.0,1.170" \
	  "u_core.g_engine[1].u_engine,VDD,TopMetal1,1500.0,1200.0,1.170" > $(IR_BAD)/chip/ir/VDD.voltage.csv
	printf '%s\n' "Instance,Terminal,Layer,X location,Y location,Voltage" \
	  "u_core.g_engine[0].u_engine,VSS,TopMetal1,900.0,1200.0,0.030" \
	  "u_core.g_engine[1].u_engine,VSS,TopMetal1,1500.0,1200.0,0.030" > $(IR_BAD)/chip/ir/VSS.voltage.csv
	! /usr/bin/python3 scripts/ir_sum.py --engine $(IR_ENGINE_RUN) --chip $(IR_BAD)/chip > $(IR_BAD)/sum.txt
	cat $(IR_BAD)/sum.txt
	grep "^IR SUM FAIL.*VDD at u_core.g_engine\[0\].u_engine: .* over 2.0%" $(IR_BAD)/sum.txt

# POWER RATIOS
power-ratios: $(POWER_FINAL_REPORTS)
	/usr/bin/python3 scripts/power_estimate.py ratios $(POWER_FINAL_DIR) $(POWER_FINAL_CORNERS) \
	  > $(POWER_FINAL_DIR)/ratios.txt; status=$$?; cat $(POWER_FINAL_DIR)/ratios.txt; exit $$status

# POWER BY UNIT
# Standard-cell power of each level by unit and class, and the enable duty of
# every clock gate, from the reports and activity of the ratios. It fails on
# any name in the reports that it cannot place in the netlists.
power-breakdown: $(POWER_FINAL_REPORTS)
	/usr/bin/python3 scripts/power_breakdown.py $(POWER_FINAL_DIR) $(POWER_FINAL_CHIP_NETLIST) $(POWER_FINAL_ENGINE_NETLIST) \
	  $(POWER_FINAL_CORNERS) --gates > $(POWER_FINAL_DIR)/breakdown.txt; status=$$?; cat $(POWER_FINAL_DIR)/breakdown.txt; exit $$status

# Two copies of the typ reports, one with an instance that neither netlist
# holds and one with a parasitics record that is neither a port nor a pin.
BREAKDOWN_BAD := $(ANALYSIS_DIR)/power-breakdown-bad
BREAKDOWN_BAD_CORNER := typ_1p20V_25C
breakdown_bad = /usr/bin/python3 scripts/power_breakdown.py $(BREAKDOWN_BAD)/$(1) $(POWER_FINAL_CHIP_NETLIST) \
  $(POWER_FINAL_ENGINE_NETLIST) $(BREAKDOWN_BAD_CORNER) > $(BREAKDOWN_BAD)/$(1).log

power-breakdown-bad: $(POWER_FINAL_REPORTS)
	rm -rf $(BREAKDOWN_BAD)
	for copy in instance record; do \
	  mkdir -p $(BREAKDOWN_BAD)/$$copy; \
	  ln -s $(abspath $(POWER_FINAL_DIR))/runs $(BREAKDOWN_BAD)/$$copy/ || exit 1; \
	  for window in full idle partial; do \
	    mkdir -p $(BREAKDOWN_BAD)/$$copy/$$window/$(BREAKDOWN_BAD_CORNER); \
	    ln -s $(abspath $(POWER_FINAL_DIR))/$$window/$(BREAKDOWN_BAD_CORNER)/* \
	      $(BREAKDOWN_BAD)/$$copy/$$window/$(BREAKDOWN_BAD_CORNER)/ || exit 1; \
	  done; \
	done
	rm $(BREAKDOWN_BAD)/instance/full/$(BREAKDOWN_BAD_CORNER)/instances.rpt
	{ cat $(POWER_FINAL_DIR)/full/$(BREAKDOWN_BAD_CORNER)/instances.rpt; \
	  echo " 1.000000e-06 0.000000e+00 1.000000e-09 1.001000e-06 u_core.u_regs.power_bad_cell"; } \
	  > $(BREAKDOWN_BAD)/instance/full/$(BREAKDOWN_BAD_CORNER)/instances.rpt
	rm $(BREAKDOWN_BAD)/record/full/$(BREAKDOWN_BAD_CORNER)/parasitics.rpt
	{ cat $(POWER_FINAL_DIR)/full/$(BREAKDOWN_BAD_CORNER)/parasitics.rpt; echo " power_bad_port"; } \
	  > $(BREAKDOWN_BAD)/record/full/$(BREAKDOWN_BAD_CORNER)/parasitics.rpt
	! $(call breakdown_bad,instance)
	! $(call breakdown_bad,record)
	cat $(BREAKDOWN_BAD)/instance.log $(BREAKDOWN_BAD)/record.log
	grep "^POWER BREAKDOWN FAIL: .*/instances.rpt: instance u_core.u_regs.power_bad_cell is in neither netlist$$" \
	  $(BREAKDOWN_BAD)/instance.log
	grep "^POWER BREAKDOWN FAIL: .*/parasitics.rpt: power_bad_port is neither a chip port nor an instance pin$$" \
	  $(BREAKDOWN_BAD)/record.log

# The idle dump loses engine 1's signals, renamed so that no pin matches them.
POWER_BAD := $(ANALYSIS_DIR)/power-bad
POWER_BAD_CORNER := typ_1p20V_25C

power-ratios-bad: $(POWER_FINAL_REPORTS)
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/idle
	ln -s $(abspath $(POWER_FINAL_DIR))/runs $(abspath $(POWER_FINAL_DIR))/full $(abspath $(POWER_FINAL_DIR))/partial \
	  $(POWER_BAD)/
	sed '/^\$$enddefinitions/,$$!s/^\(\$$scope module .*g_engine\[1\]\.u_engine\) \$$end/\1_missing $$end/' \
	  $(POWER_FINAL_DIR)/idle/activity.vcd > $(POWER_BAD)/idle/activity.vcd
	! cmp -s $(POWER_FINAL_DIR)/idle/activity.vcd $(POWER_BAD)/idle/activity.vcd
	$(call power_final,$(POWER_BAD)/idle/activity.vcd,$(POWER_BAD)/idle/$(POWER_BAD_CORNER),$(POWER_BAD_CORNER))
	! /usr/bin/python3 scripts/power_estimate.py ratios $(POWER_BAD) $(POWER_BAD_CORNER) > $(POWER_BAD)/ratios.txt
	cat $(POWER_BAD)/ratios.txt
	grep "^POWER RATIOS FAIL.*idle at $(POWER_BAD_CORNER): engine1 has activity on" $(POWER_BAD)/ratios.txt
