# POWER ESTIMATE
# make -f Makefile -f tools/power_sim.mk power-estimate
POWER_DIR ?= build/power
POWER_CHIP_NETLIST ?= build/aisrx/synth/aisrx.v
POWER_ENGINE_NETLIST ?= build/engine/synth/engine.v
POWER_CHIP_PLACED ?= build/aisrx/place/aisrx_dp.def
POWER_ENGINE_PLACED ?= build/engine/place/engine_dp.def
POWER_WINDOWS := full busiest idle partial
POWER_CORNERS := typ_1p20V_25C slow_1p08V_125C
POWER_LOADS := placed none
POWER_ENGINE_COUNTS := 1 2 3
POWER_CLOCK_SLEW ?= 0.15

POWER_PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := -DFUNCTIONAL \
  $(POWER_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/sram_models.sv \
  -v $(POWER_PDK)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(POWER_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(POWER_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
POWER_DESIGN ?= design.json
POWER_BENCH := $(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN)'))['bench']['files']))")
POWER_NETLISTS := $(POWER_CHIP_NETLIST) $(POWER_ENGINE_NETLIST)

# Gate-level runs start from random register contents, as at power-up, and
# without cell delays, so that no glitch is counted.
power_sim = poppy sim --top aisrx_tb --timescale 1ns/1ps --threads $(THREADS) -nospecify -initreg random:1 \
  $(1) $(POWER_BENCH) $(POWER_MODELS)
POWER_SIM = $(call power_sim,$(POWER_NETLISTS))

.PHONY: power-estimate

# WORKLOAD RUNS
# The netlists and placements are read as they stand and never remade from
# here, because remaking a placement clears the level's whole flow folder.
# The first run finds the window from the run's own FIGURE lines, and the
# second dumps that window alone.
$(POWER_DIR)/runs/%.log: $(POWER_BENCH)
	ls $(POWER_NETLISTS)
	mkdir -p $(@D)
	-$(POWER_SIM) +test=$* > $@ 2>&1
	grep -E "^FIGURE|BENCH (PASS|FAIL)" $@

# $(call power_dump,WINDOW,RUN,DIR,NETLISTS)
# The partial window must end with engine 0's last job, which
# scripts/partial_window.py finds in the dump; a dump that fails it is removed.
define power_dump
$(3)/$(1)/activity.vcd: $(3)/runs/$(2).log scripts/power_estimate.sv $(if $(filter partial,$(1)),scripts/partial_window.py)
	mkdir -p $$(@D)
	window="$$$$(/usr/bin/python3 scripts/power_estimate.py window $$< $(1)_start_ns $(1)_end_ns)" && \
	  $(call power_sim,$(4)) scripts/power_estimate.sv --top power_estimate +test=$(2) \
	  +power_start_ns=$$$${window% *} +power_end_ns=$$$${window#* } +power_vcd=$$@ > $$(@D)/dump.log 2>&1 || true
	grep -E "^POWER|BENCH (PASS|FAIL)" $$(@D)/dump.log
	/usr/bin/python3 scripts/power_estimate.py trim $$@
	$(if $(filter partial,$(1)),/usr/bin/python3 scripts/partial_window.py $$< $$@ > $$(@D)/window.txt; \
	  status=$$$$?; cat $$(@D)/window.txt; test $$$$status = 0 || { rm -f $$@; exit 1; })
endef
$(foreach window,$(POWER_WINDOWS),\
  $(eval $(call power_dump,$(window),$(if $(filter busiest,$(window)),full,$(window)),$(POWER_DIR),$(POWER_NETLISTS))))

# WIRE LOADS
POWER_LEFS_aisrx := $(POWER_PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef $(POWER_PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(POWER_PDK)/sg13g2_io/lef/sg13g2_io.lef build/engine/views/engine.lef \
  $(foreach macro,512x64 256x32,$(POWER_PDK)/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
POWER_LEFS_engine := $(POWER_PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef $(POWER_PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(POWER_PDK)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
POWER_PLACED_aisrx := $(POWER_CHIP_PLACED)
POWER_PLACED_engine := $(POWER_ENGINE_PLACED)

$(POWER_DIR)/wires/%.nets: scripts/power_estimate.tcl
	ls $(POWER_PLACED_$*)
	mkdir -p $(@D)
	POWER_STEP=wires POWER_LEFS="$(POWER_LEFS_$*)" POWER_DEF=$(POWER_PLACED_$*) POWER_OUT=$@ \
	  POWER_LIBS=$(POWER_PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  openroad -no_init -exit scripts/power_estimate.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(POWER_DIR)/wires/placed.txt: $(POWER_DIR)/wires/aisrx.nets $(POWER_DIR)/wires/engine.nets
	/usr/bin/python3 scripts/power_estimate.py wires $@ aisrx=$(word 1,$^) engine=$(word 2,$^)

$(POWER_DIR)/wires/none.txt:
	mkdir -p $(@D)
	printf 'aisrx 1 0\nengine 1 0\n' > $@

# POWER BY LEVEL
# One timer run per window, corner and wire load.
define power_report
$(POWER_DIR)/$(1)/$(2)_$(3)/instances.rpt: $(POWER_DIR)/$(1)/activity.vcd $(POWER_DIR)/wires/$(3).txt scripts/power_estimate.tcl
	mkdir -p $$(@D)
	POWER_STEP=power POWER_CORNER=$(2) POWER_WIRES=$(POWER_DIR)/wires/$(3).txt POWER_CLOCK_SLEW=$(POWER_CLOCK_SLEW) \
	  POWER_VCD=$$< POWER_OUT=$$(@D) POWER_CHIP_NETLIST=$(POWER_CHIP_NETLIST) POWER_ENGINE_NETLIST=$(POWER_ENGINE_NETLIST) \
	  sta -no_init -exit scripts/power_estimate.tcl > $$(@D)/sta.log 2>&1 || { tail -20 $$(@D)/sta.log; exit 1; }
endef
$(foreach window,$(POWER_WINDOWS),$(foreach corner,$(POWER_CORNERS),$(foreach load,$(POWER_LOADS),\
  $(eval $(call power_report,$(window),$(corner),$(load))))))
POWER_REPORTS := $(foreach window,$(POWER_WINDOWS),$(foreach corner,$(POWER_CORNERS),$(foreach load,$(POWER_LOADS),\
  $(POWER_DIR)/$(window)/$(corner)_$(load)/instances.rpt)))

POWER_CELLS := $(foreach count,$(POWER_ENGINE_COUNTS),$(POWER_DIR)/cells/$(count)/summary.rpt)

power-estimate: $(POWER_REPORTS) $(POWER_CELLS)
	/usr/bin/python3 scripts/power_estimate.py table $(POWER_DIR) --engine-cells $(dir $(POWER_ENGINE_NETLIST))summary.rpt \
	  $(foreach count,$(POWER_ENGINE_COUNTS),--chip-cells $(count)=$(POWER_DIR)/cells/$(count)/summary.rpt) \
	  | tee $(POWER_DIR)/table.txt

# CELL COUNT BY ENGINE COUNT
# The chip level is synthesized again with N_ENGINES set in a copy of the
# package, so that its own cells are counted for every choice.
$(POWER_DIR)/cells/%/summary.rpt: $(AISRX_RTL) $(AISRX_SDC) tools/synth.tcl
	mkdir -p $(@D)
	sed -E 's/(N_ENGINES +=) +[0-9]+/\1 $*/' rtl/aisrx_pkg.sv > $(@D)/aisrx_pkg.sv
	grep -q "N_ENGINES *= $*;" $(@D)/aisrx_pkg.sv
	$(call synthesize,aisrx,$(@D),constraints/aisrx/flow.sdc,$(@D)/aisrx_pkg.sv $(filter-out rtl/aisrx_pkg.sv,$(AISRX_RTL)),$(AISRX_LIBS),$(AISRX_LEFS),engine)

# FINAL NETLISTS
# The routed netlists run the same workloads, and the timer reads their
# parasitics in place of the wire-load table. The runs are redone when the
# content of a netlist or parasitics file changes.
POWER_FINAL_DIR ?= build/power/final
POWER_FINAL_CHIP_NETLIST ?= build/aisrx/final/aisrx.v
POWER_FINAL_ENGINE_NETLIST ?= build/engine/final/engine.v
POWER_FINAL_CHIP_SPEF ?= build/aisrx/final/aisrx.spef
POWER_FINAL_ENGINE_SPEF ?= build/engine/final/engine.spef
POWER_FINAL_WINDOWS := full idle partial
POWER_FINAL_CORNERS ?= typ_1p20V_25C slow_1p08V_125C
POWER_FINAL_NETLISTS = $(POWER_FINAL_CHIP_NETLIST) $(POWER_FINAL_ENGINE_NETLIST)
POWER_FINAL_SIM = $(POWER_FINAL_NETLISTS) $(POWER_FINAL_DIR)/bond_pad.v

$(POWER_FINAL_DIR)/inputs.sha: FORCE
	$(call stamp,$(POWER_FINAL_NETLISTS) $(POWER_FINAL_CHIP_SPEF) $(POWER_FINAL_ENGINE_SPEF))

# The bond pads of the routed pad ring are cover cells that the kit gives no
# model. Each only joins its pad to the port, so an empty module stands in.
$(POWER_FINAL_DIR)/bond_pad.v:
	mkdir -p $(@D)
	printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > $@

$(POWER_FINAL_DIR)/runs/%.log: $(POWER_BENCH) $(POWER_FINAL_DIR)/inputs.sha $(POWER_FINAL_DIR)/bond_pad.v
	mkdir -p $(@D)
	-$(call power_sim,$(POWER_FINAL_SIM)) +test=$* > $@ 2>&1
	grep -E "^FIGURE|BENCH (PASS|FAIL)" $@
	grep -q "^BENCH PASS" $@

$(foreach window,$(POWER_FINAL_WINDOWS),\
  $(eval $(call power_dump,$(window),$(window),$(POWER_FINAL_DIR),$(POWER_FINAL_SIM))))

# $(call power_final,VCD,OUT_DIR,CORNER) reports each instance's power from
# the activity of VCD and the parasitics of both levels.
define power_final
	mkdir -p $(2)
	POWER_STEP=power POWER_CORNER=$(3) POWER_VCD=$(1) POWER_OUT=$(2) \
	  POWER_CHIP_NETLIST=$(POWER_FINAL_CHIP_NETLIST) POWER_ENGINE_NETLIST=$(POWER_FINAL_ENGINE_NETLIST) \
	  POWER_CHIP_SPEF=$(POWER_FINAL_CHIP_SPEF) POWER_ENGINE_SPEF=$(POWER_FINAL_ENGINE_SPEF) \
	  sta -no_init -exit scripts/power_estimate.tcl > $(2)/sta.log 2>&1 || { tail -20 $(2)/sta.log; exit 1; }
endef

define power_final_report
$(POWER_FINAL_DIR)/$(1)/$(2)/instances.rpt: $(POWER_FINAL_DIR)/$(1)/activity.vcd scripts/power_estimate.tcl
	$$(call power_final,$$<,$$(@D),$(2))
endef
$(foreach window,$(POWER_FINAL_WINDOWS),$(foreach corner,$(POWER_FINAL_CORNERS),\
  $(eval $(call power_final_report,$(window),$(corner)))))
POWER_FINAL_REPORTS := $(foreach window,$(POWER_FINAL_WINDOWS),$(foreach corner,$(POWER_FINAL_CORNERS),\
  $(POWER_FINAL_DIR)/$(window)/$(corner)/instances.rpt))
