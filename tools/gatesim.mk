# GATE-LEVEL SIMULATION OF THE FINAL NETLISTS
# make scan-shift | scan-shift-bad | bist-gate | bist-gate-bad
#   [GATE_CHIP_NETLIST=... GATE_ENGINE_NETLIST=... GATE_SCAN_CHAINS=... GATE_ENGINE_SCAN_CHAINS=...]
GATE_DIR ?= build/gate
GATE_CHIP_NETLIST ?= build/aisrx/final/aisrx.v
GATE_ENGINE_NETLIST ?= build/engine/final/engine.v
GATE_SCAN_CHAINS ?= build/aisrx/final/scan_chains.txt
GATE_ENGINE_SCAN_CHAINS ?= build/engine/final/scan_chains.txt
GATE_TIMEOUT ?= 900
GATE_THREADS ?= 4

GATE_PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_CELL_SOURCE := $(GATE_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_CELLS := $(GATE_DIR)/models/sg13g2_stdcell.v
GATE_NETLISTS = $(GATE_CHIP_NETLIST) $(GATE_ENGINE_NETLIST)

# CELL MODELS
# Every flop and latch output gets 100 ps in a copy of the kit's cell models,
# because with zero-delay cells a flop behind a deeper clock buffer would take
# its neighbour's new value in the same time step; clocks, clock gates and
# logic keep zero delay, and the netlist is read unchanged.
GATE_STORAGE_CELLS := 14

$(GATE_CELLS): $(GATE_CELL_SOURCE)
	mkdir -p $(@D)
	sed -E 's/^(\s*ihp_[a-z0-9_]+) \(int_fwire_IQ,/\1 #(0.1) (int_fwire_IQ,/' $< > $@.new
	test "$$(grep -c '#(0.1) (int_fwire_IQ,' $@.new)" -eq $(GATE_STORAGE_CELLS)
	mv $@.new $@

GATE_MODELS = -DFUNCTIONAL \
  $(GATE_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/sram_models.sv \
  -v $(GATE_PDK)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(GATE_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(GATE_CELLS)

# Registers start unknown, and a run that outlasts GATE_TIMEOUT seconds fails.
GATE_SIM = timeout $(GATE_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) -nospecify

.PHONY: scan-shift scan-shift-bad bist-gate bist-gate-bad

# SCAN SHIFT
SCAN_BENCH := tests/gate/scan_shift_tb.sv
SCAN_LISTS = $(GATE_SCAN_CHAINS) $(GATE_ENGINE_SCAN_CHAINS)
SCAN_LENGTHS = python3 scripts/scan_lengths.py $(GATE_SCAN_CHAINS) --engine $(GATE_ENGINE_SCAN_CHAINS) > $(1)/lengths.f
SCAN_SIM = $(GATE_SIM) --top scan_shift_tb -f $(1)/lengths.f $(2) $(SCAN_BENCH) $(GATE_MODELS)

scan-shift: $(GATE_NETLISTS) $(SCAN_LISTS) $(SCAN_BENCH) $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/scan
	$(call SCAN_LENGTHS,$(GATE_DIR)/scan)
	$(call SCAN_SIM,$(GATE_DIR)/scan,$(GATE_NETLISTS)) > $(GATE_DIR)/scan/scan_shift.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/scan/scan_shift.log; exit 1; }
	grep "^chain " $(GATE_DIR)/scan/scan_shift.log
	grep "^SCAN PASS" $(GATE_DIR)/scan/scan_shift.log

# The check must fail on a copy of the chip netlist with one link of a chain
# tied low.
scan-shift-bad: $(GATE_NETLISTS) $(SCAN_LISTS) $(SCAN_BENCH) $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/scan-bad
	python3 tests/gate/break_netlist.py scan-link $(GATE_CHIP_NETLIST) $(GATE_DIR)/scan-bad/aisrx.v
	! cmp -s $(GATE_CHIP_NETLIST) $(GATE_DIR)/scan-bad/aisrx.v
	$(call SCAN_LENGTHS,$(GATE_DIR)/scan-bad)
	! $(call SCAN_SIM,$(GATE_DIR)/scan-bad,$(GATE_DIR)/scan-bad/aisrx.v $(GATE_ENGINE_NETLIST)) \
	  > $(GATE_DIR)/scan-bad/scan_shift.log 2>&1
	grep "^chain .* wrong" $(GATE_DIR)/scan-bad/scan_shift.log
	grep "^SCAN FAIL" $(GATE_DIR)/scan-bad/scan_shift.log

# MEMORY BIST OVER SPI
# The chip testbench's bist run on the netlist, with a monitor bound into
# every SRAM macro.
BIST_BENCH := tb/spi_host.sv tb/lane_driver.sv tb/record_checker.sv tb/ring_reference.sv tb/burst_read_checker.sv tb/aisrx_tb.sv tests/gate/sram_bist_monitor.sv
BIST_SIM = $(GATE_SIM) --top aisrx_tb +test=bist $(1) $(BIST_BENCH) $(GATE_MODELS)

bist-gate: $(GATE_NETLISTS) $(BIST_BENCH) $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/bist
	$(call BIST_SIM,$(GATE_NETLISTS)) > $(GATE_DIR)/bist/bist.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/bist/bist.log; exit 1; }
	grep "^BENCH PASS" $(GATE_DIR)/bist/bist.log
	grep "^BIST RULE PASS" $(GATE_DIR)/bist/bist.log

# The check must fail on a copy of the chip netlist in which one macro's
# A_BIST_EN follows its BIST enable.
bist-gate-bad: $(GATE_NETLISTS) $(BIST_BENCH) $(GATE_CELLS)
	mkdir -p $(GATE_DIR)/bist-bad
	python3 tests/gate/break_netlist.py bist-enable $(GATE_CHIP_NETLIST) $(GATE_DIR)/bist-bad/aisrx.v
	! cmp -s $(GATE_CHIP_NETLIST) $(GATE_DIR)/bist-bad/aisrx.v
	! $(call BIST_SIM,$(GATE_DIR)/bist-bad/aisrx.v $(GATE_ENGINE_NETLIST)) > $(GATE_DIR)/bist-bad/bist.log 2>&1
	grep -m 3 "A_BIST_EN changed" $(GATE_DIR)/bist-bad/bist.log
	grep "^BIST RULE FAIL" $(GATE_DIR)/bist-bad/bist.log

# RANDOM POWER-UP STATE
# make power-up-rtl | power-up-rtl-bad | power-up-gate [POWER_UP_SEEDS="1 2 3" POWER_UP_JOBS=12]
POWER_UP_DIR ?= build/power-up
POWER_UP_SEEDS ?= 1 2 3
POWER_UP_JOBS ?= 12
POWER_UP_TIMEOUT ?= 600
POWER_UP_CHIP_NETLIST ?= build/aisrx/synth/aisrx.v
POWER_UP_ENGINE_NETLIST ?= build/engine/synth/engine.v

POWER_UP_RUNS := $(shell /usr/bin/python3 -c "import json; print(' '.join(arg.split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")
POWER_UP_RTL := $(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
POWER_UP_BENCH := $(shell /usr/bin/python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
POWER_UP_MODELS := -DFUNCTIONAL \
  $(GATE_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/sram_models.sv \
  -v $(GATE_PDK)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(GATE_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(GATE_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The netlists' registers are the kit's sequential tables, which the
# two-state start garbles, so -initreg draws their start instead.
POWER_UP_SIM = timeout $(POWER_UP_TIMEOUT) poppy sim --top aisrx_tb --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify

# The RTL runs bind the MESSAGE watch into the core. The netlists keep no
# names for it.
POWER_UP_WATCH := tests/chip/message_watch.sv
power_up_rtl_sim = $(POWER_UP_SIM) --two-state=random:$(2) --two-state-module aisrx $(1) $(POWER_UP_WATCH) $(POWER_UP_BENCH) $(POWER_UP_MODELS)
power_up_gate_sim = $(POWER_UP_SIM) -initreg random:$(2) $(1) $(POWER_UP_BENCH) $(POWER_UP_MODELS)

# $(call power_up_logs,KIND) lists one log for each run and seed.
power_up_logs = $(foreach seed,$(POWER_UP_SEEDS),$(foreach run,$(POWER_UP_RUNS),$(POWER_UP_DIR)/$(1)/$(run).seed$(seed).log))

# A log ends with the simulator's exit status, and every run is kept.
# $(call power_up_rule,KIND,SIM,FILES)
define power_up_rule
$(POWER_UP_DIR)/$(1)/%.log: $(3)
	mkdir -p $$(@D)
	$$(call $(2),$(3),$$(subst .seed,,$$(suffix $$*))) +test=$$(basename $$(*F)) > $$@.run 2>&1; echo "exit $$$$?" >> $$@.run
	mv $$@.run $$@
endef

POWER_UP_BAD_RTL := $(patsubst rtl/engine/engine.sv,$(POWER_UP_DIR)/bad/engine.sv,$(POWER_UP_RTL))
POWER_UP_NETLISTS := $(POWER_UP_CHIP_NETLIST) $(POWER_UP_ENGINE_NETLIST)

$(eval $(call power_up_rule,rtl,power_up_rtl_sim,$(POWER_UP_RTL)))
$(eval $(call power_up_rule,rtl-bad,power_up_rtl_sim,$(POWER_UP_BAD_RTL)))
$(eval $(call power_up_rule,gate,power_up_gate_sim,$(POWER_UP_NETLISTS)))

POWER_UP_SUMMARY = status=0; \
  for log in $(1); do \
    if grep -q "^BENCH PASS" $$log && grep -q "^exit 0$$" $$log; then \
      echo "PASS $$log"; \
    else \
      echo "FAIL $$log: $$(grep -m 1 -E "BENCH ERROR|ERROR|exit" $$log)"; status=1; \
    fi; \
  done

# The inner make takes the netlists and the planted RTL as the outer one
# made them, so it never rewrites a stamp that another make may be reading.
.PHONY: power-up-rtl power-up-rtl-bad power-up-gate

power-up-rtl:
	rm -rf $(POWER_UP_DIR)/rtl
	$(MAKE) --no-print-directory -j $(POWER_UP_JOBS) $(call power_up_logs,rtl)
	@$(call POWER_UP_SUMMARY,$(call power_up_logs,rtl)); exit $$status

power-up-gate: $(POWER_UP_CHIP_NETLIST) $(POWER_UP_ENGINE_NETLIST)
	rm -rf $(POWER_UP_DIR)/gate
	$(MAKE) --no-print-directory -j $(POWER_UP_JOBS) $(addprefix -o ,$(POWER_UP_NETLISTS)) $(call power_up_logs,gate)
	@$(call POWER_UP_SUMMARY,$(call power_up_logs,gate)); exit $$status

# The check must fail on a copy of the RTL whose four engine state gates stay shut
# in reset, as before the fix of the power-up state.
$(POWER_UP_DIR)/bad/engine.sv: rtl/engine/engine.sv
	mkdir -p $(@D)
	sed -E '/\.enable .*state == /s/ \| ~rst_n\)/)/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 4

power-up-rtl-bad: $(POWER_UP_DIR)/bad/engine.sv
	rm -rf $(POWER_UP_DIR)/rtl-bad
	$(MAKE) --no-print-directory -j $(POWER_UP_JOBS) -o $(POWER_UP_DIR)/bad/engine.sv $(call power_up_logs,rtl-bad)
	@$(call POWER_UP_SUMMARY,$(call power_up_logs,rtl-bad)) > $(POWER_UP_DIR)/rtl-bad/summary.txt; \
	  grep "^FAIL" $(POWER_UP_DIR)/rtl-bad/summary.txt; test $$status -ne 0
